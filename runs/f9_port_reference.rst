Run F9: the repair stage's port reference
=========================================

Run F9a's sign-off missed one output by 2.7 ps (``scan_out[4]``, from
``u_ldpc_encoder`` circulant_slice[36]), where the repair stage (stage
5_3_eco) had read the same path at +5.6 ps. The +5.1 ps in the F9 record is
the stage's worst slack over all endpoints, which lies on an internal path
(u_tb_ingress.blocks_open[3] to word_data[0][21]) that sign-off reads equally
(+5.064 ps). Commit b90fefe raised the stage's setup margin from 5 to 12 ps,
and run F9b met the path. This record gives the cause of the 8.2 ps, found
afterwards on F9a's layout.

Cause
-----

Every port delay of the ``func`` and ``shift`` SDCs refers to the clock pin
of the register nearest the mean clock arrival (``at_mean_arrival`` of the
sign-off command's SDC helper, which picks the register when the SDC is
read). The repair stage reads its SDC straight after the database, before
the parasitics, with the SS and FF corners loaded together, and the helper
then takes the register nearest the mean at both corners at once. The
sign-off command reads the parasitics first and one corner a session.

============= =========================================================== ==================
Side          Reference register at SS                                    Latency at SS (ps)
============= =========================================================== ==================
repair stage  ``u_rate_matcher.u_setup.g_entry[6].entry[0]``              531.6
sign-off      ``u_ldpc_encoder.u_info_hi.ram_wdata[33]``                  523.4
============= =========================================================== ==================

The stage's required time on the path is therefore 8.2 ps later. Launch
latency (554.8 ps), the data path (953.3 ps), clock uncertainty (27 ps),
CRPR (0) and output delay (450 ps) agree to 0.1 ps. The parasitics agree
too: the stage's extraction and the sign-off SPEF differ only in the date
and in cell names.

The gap is the same on every port. Against F9a's sign-off the stage read
all 125 ports timed on ``clk`` 8.2 ps better on setup at SS and 5.4 ps worse
on hold at FF. It read the 34 ``ahb_*`` ports 1.4 ps worse on setup and
1.1 ps better on hold, because its ``hclk`` reference is ``ahb_hrdata[10]``
and sign-off's is ``phase_addr[8]``. Input ports were not compared.

Method
------

Three OpenROAD sessions read run F9b's 5_2_route.odb, set up as
flow/eco.tcl does (libraries with the SL flavour, both SDCs, scan_free, the
shift scenes, the routed SPEF), and applied the masters of F9a's final
netlist (223 swaps). They reproduced the stage's +5.06 ps worst slack. F9a's
own repair session was not kept, since F9b overwrote it. The per-element
comparison was against F9a's sign-off setup report at SS.

Outcome
-------

The 12 ps setup margin stays. It covers the 8.2 ps on the ports, and it
also repairs internal paths whose estimate already equals sign-off's.
Matching sign-off would take a functional mode for each corner, each reading
its SDC after its own parasitics, so that each picks its own reference as
sign-off does. That change was not made or tried. With parasitics read first
and both corners loaded, the helper picks a third register
(``u_rate_matcher.u_coded_0.rdata[21]``), so reordering alone does not
help.
