Run H1: hand-off views of release 1.0
=====================================

``make handoff BUILD=build/flow`` built the views of run F3 (flow of commit
6d0c88e) in 242 s with two sessions of one thread, after ``make power``,
and read each one back. ``make handoff-faults`` then damaged a copy of each
view in turn, and every read-back failed on its damaged copy (exit 0 of the
target).

=================================== =============== ========================
View                                Size (bytes)    Read back by
=================================== =============== ========================
gds/havant_sltx.gds                 165,400,138     KLayout
lef/havant_sltx.lef                 106,189         OpenROAD
lib/havant_sltx_func_ss.lib, _ff    366,956 and     OpenSTA, with the netlist,
                                    366,062         SPEF and SDC
netlist/havant_sltx.v, _pg.v        23,001,029 and  OpenSTA, and compared
                                    30,775,175      with each other
spef/havant_sltx_ss.spef, _ff       201,651,469     OpenSTA (one extraction)
sdc, func and shift at SS and FF    3,265 to 5,269  OpenSTA
=================================== =============== ========================

Excerpts of the timing reports (slack in ps):

::

   setup, mode func, corner SS
   launch>capture      slack  endpoint
   clk>clk             -30.6  u_csr.tb_count[31]$_SDFFE_PN0P_/D
   clk>hclk            358.4  u_ahb_bridge.u_core_reset_sync.meta$_DFF_P_/D
   hclk>clk            592.6  u_ldpc_encoder.g_lane[0].u_lane.g_slice[4].mid_right_slice[28]$_DFF_P_/SI
   hclk>hclk           330.5  u_ahb_bridge.phase_addr[2]$_DFFE_PP_/SI

   interface      inputs    outputs
   tb               -8.9       95.5
   sci              -0.7      136.7
   rssi             81.4      119.6
   re               13.6      285.8
   lim             139.2      135.2
   scan            330.5       55.8
   ahb             958.0      976.4
   reset           862.5          -

The ``tb_`` and ``sci_`` inputs miss their budgets by 8.9 and 0.7 ps at SS
(``tb_tuser`` into the planner's rate table, ``sci_tvalid``), which are
among the eight setup endpoints that sign-off's ``slack`` row holds open.
Hold at FF reads -0.9 ps in both modes, at the same SRAM write-data input
as sign-off. The power reports of ``make power`` (full, partial and idle,
by unit and by group) are copied under reports/power/.
