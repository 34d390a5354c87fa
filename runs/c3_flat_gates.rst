Run C3: clock tree with every gate on the root clock
====================================================

Run C3 tries the rewritten clock tree stage (``flow/cts.tcl`` and
``flow/cts_timing.tcl``) ahead of the RTL in which no gate clocks another.
The test netlist is run F2's placement with each of the 164 gates that
another gate clocked moved onto ``clk`` by ``tests/cts/flatten_gates.py``, so
its function differs from the RTL and it serves only for the tree. The
figures come from ``REPORTS/4_cts_clocks.txt``, and the F2 column from the
same report on F2's ``4_cts.odb`` (``make clock-report``).

Cause
-----

In F2 the gates were nested up to three deep, and the tree builder balanced
every branch against the deepest with delay buffers. The mean insertion of
``clk`` was 709 ps at SS (late arrivals on placement parasitics), and 339 of
646 port registers lay more than 45.2 ps from the mean. The three coded
SRAMs hung on one leaf.

Fix
---

Each gate is moved to the centroid of its registers and legalised before the
build. The tree is built with BUFx12 cells on M5 wire estimates. Every SRAM
then gets a buffer of its own beside its clock pin, on the net of the
nearest leaf buffer of its own clock's tree. Port registers more than 35 ps
early get BUFx2 cells ahead of their clock pin, and late ones a leaf of
their own. Hold is repaired under the shift SDC first and under the
functional SDC after the bounded setup repair.

Result
------

The stage ran to its end in 776 s from the built tree (the build itself took
about 6 minutes in an earlier pass). Its clock report shows a tree that is
broken in ``u_tb_ingress``: clock network delay there reaches 2,144 ps, and
the worst clock slew is 4,556.8 ps.

============================== =============== ===============
Figure (``clk``, SS)           F2, nested      C3, flat gates
============================== =============== ===============
insertion mean                 709.3 ps        485.9 ps
insertion min, max             664.1, 780.9 ps 414.6, 2,157.5 ps
insertion std dev              24.5 ps         163.3 ps
port registers over 45.2 ps    339 of 646      252 of 646
gate depth                     3               1
clock buffers, inverters       2,528, 1,551    2,492, 870
clock slew worst               300.6 ps        4,556.8 ps
SRAMs sharing a leaf           3 (coded)       none
clock network power, TT        25.47 mW        82.20 mW
hold buffers, shift            none            0 (repair off)
hold buffers, func             10,385          13,790
setup WNS, TNS                 -159.7 ps,      -1,326.5 ps,
                               -9.58 ns        -2,857 ns
hold WNS                       +6.9 ps         -1,747.7 ps
============================== =============== ===============

Balancing did not bring the late port registers in. A leaf of their own
beside the one that they were on takes only its own load off the wire, and
the count stayed at 251 over three rounds while the mean rose by 12 ps.

Open items
----------

- Shift-mode hold repair found misses of up to 1.66 ns
  (``u_tb_ingress.spare_data[12]_reg/SI``) that signoff's shift mode has not
  shown. Unbounded it added 14,021 buffers, which the detailed placer could
  not place (DPL-0036). Bounded to 5% it added 4,908, and functional setup
  then started from -6.0 ns. It is off (``SHIFT_HOLD_BUFFER_PCT = 0``).
- Without shift repair, functional setup repair started from -1,468 ps at
  3,157 endpoints (``u_tb_ingress.check_word[72]_reg/D``), against -159.7 ps
  in F2, and functional hold repair added 13,790 buffers and stopped at
  -1,757.6 ps (``u_tb_ingress.spare_data[19]_reg/D``). Misses of this size in
  both modes, in one unit, point at the clock arrivals of that unit's
  registers rather than at either SDC. The clock picture shows the cause:
  the late port registers' own leaves (251 in each of three rounds) all hang
  on the few branch nets above them near the bottom edge, and the loaded
  branches give the 4.6 ns slew and 2.1 ns arrivals. The late side of the
  balancing must be removed or bounded to one new load a branch, and the
  stage run again. TT slew was not checked.
- The test netlist changes the function. The figures stand for the tree
  only, and are to be taken again on the new RTL.
