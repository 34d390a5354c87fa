Havant-SLTX integration
=======================

``havant_sltx`` is one flat ASAP7 block with two clocks (``clk`` at
1,105.92 MHz, ``hclk`` at 400 MHz), eight SRAM macros and about 110,000
placed cells. Its views for the SoC are built by ``make handoff`` from the
final database of a run (see Hand-off views in README.rst). The measured
figures below are from run F11c, the flow of commit 8169de9 on run F11's
routed database, and are marked *F11c*. The timing model's figures in
Port budgets (the block's share of each interface and the insertion delays)
were not read again for F11c and are marked *F9b*, from run F9b (commit
b90fefe). Measured figures are replaced
when a later run is handed off, and the other figures are design values.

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
Group                       Pins    x (um), *F11c*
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
Block's own drop, fed at the points above         2.45% (17.2 mV), *F11c*
Share left for the package, bumps and SoC metal   0.55% (3.8 mV) on each rail
SRAM power assumed                                4 mW each ``fakeram_256x128``,
                                                  2 mW each other SRAM
Standard-cell power assumed                       the sign-off workload's
================================================= ===============================

The worst drop is on ``VSS`` (17.0 mV, 2.43%, on ``VDD``, *F11c*). The block's figure
holds only with the bumps directly above it at the positions above. If the
SoC feeds the block through its own M9 or a coarser bump pattern, the
lateral drop in the SoC's metal comes out of the 0.55%, and the block's
share must be analysed again with the SoC's feed points.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. The only paths between
them are the AHB bridge's handshake, which passes through two-flop
synchronisers in both directions, and the scan path of chain 11 (see Scan).
The SoC needs no phase or frequency relation between them. ``hclk`` may stop,
and ``hresetn`` may stay low, while the core runs.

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
``clk``   527.6, 448.6 314.4, 269.9 *F11c*
``hclk``  73.8, 61.7   44.0, 37.3   *F11c*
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
are active low and may be asserted at any time. Each is synchronised to its
own clock by two flip-flops, so that assertion and release both reach the
registers on a clock edge, two edges after the pin changes. Every register
with a reset takes it synchronously. ``test_mode`` bypasses both
synchronisers and must be 0 in operation.

``rst_n`` must stay low for at least eight ``clk`` cycles, so that the reset
reaches the registers behind two levels of clock gates. ``hresetn`` follows
the AHB rules of the SoC's fabric. Its release must meet ``hclk`` as a
synchronous input with the ``ahb_`` input budget, because the bridge's
address phase register takes it without the synchroniser, to catch a
transfer in the first cycle after the release.

A core reset alone clears every unit, the registers (to their reset values)
and the counters, and loses any TB, SCI packet or S-RSSI slot in flight. The
limit table keeps its contents, and a ``LIMIT_HI`` commit made just before
the reset may already be in the table. The AHB bridge keeps running and
answers every access with ERROR while it sees the core in reset, which lags
``rst_n`` by up to three ``hclk`` cycles.

A fabric reset alone leaves the core running with its registers and table.
After a bridge reset the bridge waits for the acknowledge of any earlier
request to fall before it raises a new one.

The input ports refuse transfers from the third ``clk`` edge after ``rst_n``
falls, the edge at which the registers behind them take the reset, because
``tb_tready``, ``sci_tready`` and ``rssi_tready`` are gated with the
synchronised reset. ``re_tvalid`` and ``lim_valid`` are low from the fourth
edge. All of them stay low until ``rst_n`` has been high for two edges. The
ports then do the following in the first cycle after each reset ends:

==================== =========================================================
Port                 First cycle after the reset ends
==================== =========================================================
``tb_tready``        low until the limiter has cleared its histories and
                     loaded the limit cache (interface.rst, Resets)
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
reaches one flip-flop and an output leaves one. ``ahb_*`` and ``hresetn``
are timed on ``hclk``. The budgets are the delays that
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
``hresetn``                         hclk   1250, 0   -         3000, 0
=================================== ====== ========= ========= =========

All values are in ps. An input budget pairs with the port's ready or data
output in the other direction (``tb_tready`` carries the ``tb_`` budget,
``re_tready`` the ``re_`` budget and ``lim_ready`` the ``lim_`` budget).
The board's driver is a BUFx4 of the R threshold on every input and the load
is 10 fF on every output. ``rst_n`` keeps a bound of one ``clk`` period
without a hold check. The path from ``hresetn`` into the first stage of its
own synchroniser keeps a bound of one ``hclk`` period without a hold check,
and every other path from ``hresetn`` is timed in full. The timing model
therefore has both a setup and a hold arc from ``hresetn`` to ``hclk``.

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
405 (``tb_``,       clk    932.6, 448.6     -122.6, -448.6  719.4, 269.9    90.6, -269.9
``sci_``)
450 (``rssi_``,     clk    977.6, 448.6     -77.6, -448.6   764.4, 269.9    135.6, -269.9
``lim_``, scan)
360 (``re_``)       clk    887.6, 448.6     -167.6, -448.6  674.4, 269.9    45.6, -269.9
450                 hclk   523.8, 61.7      -               494.0, 37.3     -
(``scan_in[11]``)
1250 (``ahb_``,     hclk   1323.8, 61.7     1176.2, -61.7   1294.0, 37.3    1206.0, -37.3
``hresetn``)
3000 (shift)        clk    3527.6, 448.6    2472.4, -448.6  3314.4, 269.9   2685.6, -269.9
3000 (shift)        hclk   3073.8, 61.7     2926.2, -61.7   3044.0, 37.3    2956.0, -37.3
=================== ====== ================ =============== =============== ===============

These are figures of run F11c (*F11c*), and each SDC states its mean
arrivals in its first lines.

Sign-off times the same budgets against the clock pin of a flip-flop that
lies near the mean (``-reference_pin``), picked at each corner. On run F11c
the ``clk`` reference is
``u_rate_matcher.g_reader[7].u_reader.g_ring[0].word[13]`` at SS and
``u_ldpc_encoder.u_info_hi.rdata[37]`` at FF. The reference pin at SS is
clocked later than the mean: the worst input setup (``re_tready``) reads
14.4 ps with the hand-off SDC and 12.0 ps at sign-off, and the worst output
setup (``scan_out``) 39.6 and 42.1 ps. At FF the worst input and output
holds differ by at most 0.1 ps. The ``ahb_`` interfaces were not compared
on F11c (*F11c*).

The block's own share of each interface, from the timing models (worst pin
of each group, output at 11.5 fF, ps from the edge at the clock pin):

=================== ====== ========== ========== ============= =============
Ports               Clock  Setup, SS  Hold, FF   Clock to      Clock to
                                                 output, SS    output, FF
=================== ====== ========== ========== ============= =============
``tb_``             clk    -94.8      224.6      785.6         468.8
``sci_``            clk    -95.3      225.5      790.6         455.2
``rssi_``           clk    -214.2     220.1      686.3         405.5
``re_``             clk    -36.8      225.6      650.7         376.4
``lim_``            clk    -199.6     214.7      700.9         408.0
``ahb_``            hclk   166.7      11.1       242.9         128.1
``rst_n``           clk    -498.7     -          -             -
``hresetn``         hclk   59.0       -          -             -
=================== ====== ========== ========== ============= =============

These are figures of run F9b (*F9b*), not read again for F11c. Setup is the
latest arrival before
the edge at the clock pin (a negative value lies after the edge, because the
flip-flops are clocked 523.1 ps later on average at SS), hold the earliest
change after it, and clock to output includes the insertion delay. The
models give the insertion delay of ``clk`` as 352.1 to 582.4 ps at SS and
215.0 to 371.5 ps at FF, and of ``hclk`` as 49.6 to 57.5 ps and 31.4 to
37.3 ps (rising edge, no driver, *F9b*).

Functionally, ``lim_valid`` rises no later than the seventh ``clk`` edge
after the descriptor's beat is taken, and the limits words leave in
descriptor order (interface.rst, Latency).

Scan
----

Scan replaces every flip-flop except the reset synchronisers with an SDFH
flip-flop (x1 to x4 after sizing) and stitches them into 12 chains, ``scan_in[k]`` to ``scan_out[k]``. Each chain
is ordered by clock branch and then by location, and every synchroniser's
first stage comes ahead of its own second stage. Run F11c has 19,907 scan
flip-flops (*F11c*).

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
the SE pins through a buffer tree of its own, and on run F11c its slew at
the pins meets the limit.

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
find the same worst shift hold as sign-off, +1.4 ps at FF from
``tb_tvalid`` into ``u_tb_ingress.desc_open`` (*F11c*). An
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
2. Wait until ``STATUS[0]`` (history clear done) reads 1 (interface.rst,
   Resets, gives the longest wait).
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
history clear is running. A bus time-out must allow for the longest hold
(interface.rst, Ordering and contention, two AHB accesses). ``STATUS[1]``
shows a commit that is still waiting. A descriptor taken in or before the
cycle of a commit gets the old entry, and one taken after it the new entry.
Configuration writes take effect from the next TB, and the limiter's fields
as interface.rst gives (Ordering and contention). A core reset leaves the
table as it is, so only the configuration registers need to be written again
after it.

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

The block is not signed off. Run F11c's sign-off passes 26 checks and
leaves ``rtl`` (on its 'tool:' row) and ``clocks`` open, each on its row in
signoff/pending. ``make power`` fails on the partial-load ratio, and the
placed-cell count stays above the requirements' estimate:

================ ======== ================================================== ======
Check            Result   Figure                                             Run
================ ======== ================================================== ======
rtl              open     On the final netlist, 2,710 of 20,000 registers'   *F11c*
                 (tool)   next states differ from the RTL, and 68 registers
                          of the RTL and 111 of the netlist have no
                          partner. The check pairs registers by name, and
                          synthesis joins the words of two small unpacked
                          arrays and merges equal bits, so the check loses
                          those registers and reports their readers as
                          different. Equivalence with the synthesised
                          netlist, gate-level simulation and
                          ``make rtl-equiv`` pass.
slack            pass     Setup +11.2 ps at SS, worst at the enable of       *F11c*
                          ``u_symbol_builder.u_clock_gate``, and +42.1 ps
                          on the outputs. Hold +1.4 ps at FF in both modes,
                          from ``tb_tvalid`` into
                          ``u_tb_ingress.desc_open``.
clocks           open     At FF 7 of 656 port registers lie more than        *F11c*
                          45.2 ps from the mean (worst +50.6 ps,
                          ``u_tb_ingress.head_valid``); at SS (+36.2 ps)
                          and TT (+42.4 ps) none does. The clock slew is at
                          most 51.4 ps at TT, against 60 ps.
electrical       pass     Data slew at most 0.298 ns against 0.32 ns at SS,  *F11c*
                          with no pin over, the scan enable pins included.
power, partial   fails    Partial load 9.78 mW is 45.2% of the full load's   *F11c*
                          21.65 mW against at most 40%. The clock network
                          keeps 61% of its full-load power (6.08 of
                          9.91 mW).
power, idle      pass     Idle load 3.09 mW is 14.3% of the full load        *F11c*
                          against at most 15%.
placed cells     open     109,857 against about 50,000, with                 *F11c*
                          ``PARITY_ROWS`` at its smallest setting. Storage
                          of 128 to 384 bits a cycle in every unit sets the
                          size.
================ ======== ================================================== ======

The port budgets are timed with each register's own clock arrival, so the
seven late port registers at FF still meet them (below). The power figures
come from ``make power`` on
run F11c's final netlist with its extracted parasitics at TT, and
``reports/power/`` of the hand-off holds them.

Every port meets its budget with the hand-off views, setup at SS and hold at
FF in both modes (*F11c*, reports/timing/). The smallest margins are 14.4 ps
of setup on ``re_tready`` and 1.4 ps of hold on ``tb_tvalid``.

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
