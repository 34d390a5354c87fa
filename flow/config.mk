# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# runs repeat exactly only at one thread count
NUM_THREADS ?= 12

# first threshold gives flops, taps, ties and clock buffers
VT_LIST := L R
VT := $(firstword $(VT_LIST))

MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach v,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_FF_LIBS := $(foreach m,$(MACROS),$(LIB_COPY)/$(m)_ff.lib)
MACRO_TT_LIBS := $(foreach m,$(MACROS),$(LIB_COPY)/$(m)_tt.lib)
GDS_FILES := $(foreach v,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)

# the kit ships the combinational views gzipped; build/ gets plain copies
lib_names = $(foreach v,$(or $(2),$(VT_LIST)),$(foreach g,AO_$(v)VT_$(1)_nldm_211120 INVBUF_$(v)VT_$(1)_nldm_220122 OA_$(v)VT_$(1)_nldm_211120 SIMPLE_$(v)VT_$(1)_nldm_211120 SEQ_$(v)VT_$(1)_nldm_220123,asap7sc7p5t_$(g).lib))
SS_LIBS := $(addprefix $(LIB_COPY)/,$(call lib_names,SS))
FF_LIBS := $(addprefix $(LIB_COPY)/,$(call lib_names,FF))
TT_LIBS := $(addprefix $(LIB_COPY)/,$(call lib_names,TT))
SEQ_LIB := $(LIB_COPY)/asap7sc7p5t_SEQ_$(VT)VT_SS_nldm_220123.lib

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL*

# synthesis
CLOCK_PERIOD_PS := 904.2
# abc maps to a delay target, not to the period. The period less 27 ps of
# uncertainty, about 35 ps of setup, 90 ps of clock-to-output and 5% derate
# leaves about 710 ps, and wires take some 60 ps of that after placement.
ABC_DELAY_PS := 650
ABC_DRIVER := BUFx2_ASAP7_75t_$(VT)
ABC_LOAD_FF := 3.9
TIE_HI := TIEHIx1_ASAP7_75t_$(VT) H
TIE_LO := TIELOx1_ASAP7_75t_$(VT) L

# scan
SCAN_FLOP := SDFHx1_ASAP7_75t_$(VT)
# the reset synchronisers keep plain flops
SCAN_SKIP := ^u_(core|fabric)_reset\.
SCAN_CHAINS := 12
SYNC_FIRST_STAGE := \.meta\$$_DFF
LOCKUP_LATCH := DLLx1_ASAP7_75t_$(VT)
# scan enable tree; the sizes are derived in doc/plan.rst
SCAN_ENABLE_LEAF := BUFx4_ASAP7_75t_$(VT)
SCAN_ENABLE_LEAF_PINS := 20
SCAN_ENABLE_BRANCH := BUFx8_ASAP7_75t_$(VT)
SCAN_ENABLE_BRANCH_FANOUT := 8
SCAN_ENABLE_WIRE_UM := 60
SCAN_ENABLE_ROOT := BUFx16f_ASAP7_75t_$(VT)

# floorplan
# At the first full synthesis the cells after scan replacement take 13,291 um2
# and the eight macros 8,740 um2. At 48% the core needs 45,898 um2, which at
# 1.6 to 1 is 271.0 x 169.4 um. The height is rounded to 627 rows of 0.27 um, a
# count that also puts the top edge on the M4 pitch of 0.048 um, so that macros
# hung from it keep their pins on track. The width is 1.6 times the height,
# exactly 5,016 sites of 0.054 um. Margins of 2.16 and 1.35 um keep the die at
# 1.6 to 1 as well.
CORE_WIDTH := 270.864
CORE_HEIGHT := 169.29
CORE_MARGIN_X := 2.16
CORE_MARGIN_Y := 1.35
PLACE_SITE := asap7sc7p5t
TARGET_UTIL := 48
MACRO_HALO := 2.0
CHANNEL_WIDTH := 12.0
CODED_EAST_GAP := 20.0
# A pin on the edge of an abutted SRAM has no room for the spacing to its
# neighbour's obstruction (run F1: three M4 spacing markers), so stacked
# macros keep a gap of 20 M4 tracks, which keeps their pins on track.
MACRO_STACK_GAP := 0.96
PIN_ORDER := tb_;lim_;sci_;clk rst_n;re_;rssi_;scan_ test_mode;hclk hresetn;ahb_
PIN_LAYERS := M5 M7
TAP_CELL := TAPCELL_ASAP7_75t_$(VT)
TAP_DISTANCE := 25

# power grid
PDN_M7_WIDTH := 0.544
PDN_M7_PITCH := 10.8
PDN_TOP_WIDTH := 1.6
PDN_TOP_PITCH := 10.0
BUMP_PITCH := 50.0

# placement
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER := M4
PLACE_DENSITY := 0.62
PLACE_SETUP_MARGIN_PS := 10
CELL_PAD := 1
ROUTING_ADJUSTMENT := 0.25

# clock tree
CTS_BUFFER := BUFx12_ASAP7_75t_$(VT)
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_$(VT)
CLOCK_WIRE_LAYER := M5
# Leaves of 13 to 16 flops over 40 um gave 62 to 70 ps at tt (run F3's clock
# slew misses), so leaves are kept smaller.
CTS_CLUSTER_SIZE := 16
CTS_CLUSTER_DIAMETER := 30
# Gates are sized up this ladder until their loads' slew at tt is within the
# target, which stays 10 ps inside signoff's 60 ps since routing adds to it.
CTS_GATE_CELLS := ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
CTS_SLEW_TARGET_PS := 50
# clock lead of a register that sets upper gates' enables in several units;
# run F5 missed the encoder coarse gate's reset term by 104.6 ps at global
# route with a lead of 150 ps
CTS_SHARED_LEAD_PS := 250
# a gate is raised a tree level for a late port register only if its enable
# keeps this slack, in ps, at the tree stage's estimate
CTS_RAISE_SLACK_PS := 20
# Port registers are held to 35 ps of the mean, inside signoff's 45.2 ps (5% of
# the period), to leave room for the shift that routing brings.
PORT_SKEW_TARGET_PS := 35
CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_$(VT)
CTS_DELAY_STEP_PS := 15
# Shift-mode hold repair is off. At 5% it added 4,908 buffers against misses of
# up to 1.66 ns that signoff's shift mode has not shown, and functional setup
# then read -6.0 ns.
SHIFT_HOLD_BUFFER_PCT := 0
HOLD_MARGIN_PS := 10
SETUP_MARGIN_PS := 0

# global route
GRT_SLEW_MARGIN_PCT := 20
# A gate enable under this slack at the placement estimate, behind at least
# GRT_BYPASS_CHAIN buffers, gets a buffer of its own. Run F6's enables read
# 30 to 45 ps worse at global route than at the placement estimate.
GRT_BYPASS_SLACK_PS := 40
GRT_BYPASS_CHAIN := 2
GRT_BYPASS_BUFFER := BUFx6f_ASAP7_75t_$(VT)
# Fraction of each layer's capacity that global route keeps free. Placement
# reads ROUTING_ADJUSTMENT on all layers; routing keeps more of M2 and M3 for
# pin access and sends long wires to M5 to M7 (flow/grt_layers.tcl).
GRT_LAYER_ADJUST := M2 0.55 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15

# clock ECO on the routed database (flow/clock_eco.tcl, make clock-eco).
# Port registers later than ECO_PORT_TARGET_PS after the mean, each on a lead
# buffer, get a branch of ECO_PORT_BUFFER cells from the net ECO_PORT_LEVELS
# buffers above their lead's trunk, one leaf buffer for each cluster of
# registers ECO_PORT_CLUSTER_UM across. Its route on F11 did not converge
# (runs/f12_clock_eco.rst), so the default flow leaves it out.
ECO_PORT_TARGET_PS := 35
ECO_PORT_BUFFER := BUFx16f_ASAP7_75t_$(VT)
ECO_PORT_LEVELS := 2
ECO_PORT_CLUSTER_UM := 30
# the database that the flavour repair starts from: 5_2_route, or
# 5_2_clock_eco after the clock ECO
ECO_SOURCE := 5_2_route

# post-route repair, by threshold flavour alone (flow/eco.tcl): the flavours
# share one layout abstract, so a swap leaves placement and routing as they
# are. ECO_VT is the flavour beyond VT_LIST that the repair may take.
ECO_VT := SL
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(ECO_VT)_1x_220121a.lef
ECO_SS_LIBS := $(addprefix $(LIB_COPY)/,$(call lib_names,SS,$(ECO_VT)))
ECO_FF_LIBS := $(addprefix $(LIB_COPY)/,$(call lib_names,FF,$(ECO_VT)))
ECO_TT_LIBS := $(addprefix $(LIB_COPY)/,$(call lib_names,TT,$(ECO_VT)))
# Sign-off of run F9 read 7.8 ps less than the stage's own estimate on the
# output path to scan_out[4] (-2.7 ps against +5.1 ps).
ECO_SETUP_MARGIN_PS := 12
# Sign-off read the hold of F6's scan_in[1] path 4.8 ps worse than the flow,
# and F11's tb_tvalid paths 9.1 ps worse (-6.0 against +3.1 ps at FF). A
# margin of 15 ps kept the hold pass in its first round for 50 minutes on
# F11's routed database, and was stopped.
ECO_HOLD_MARGIN_PS := 8
# a clock buffer that reaches this many register clock pins or fewer, and
# nothing else, is a lead that the hold step may make faster
ECO_LEAD_LOADS := 4
# the slow corner's Liberty limit, which sign-off applies, and a margin on it
ECO_SLEW_LIMIT_PS := 320
ECO_SLEW_MARGIN_PCT := 3

# final database from the detailed route (5_2_route) or the repair (5_3_eco)
FINAL_SOURCE := 5_3_eco
# flavours, views and layouts of the final database
FINAL_VT_LIST := $(VT_LIST) $(if $(filter 5_3_eco,$(FINAL_SOURCE)),$(ECO_VT))
FINAL_SC_LEFS := $(foreach v,$(FINAL_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
FINAL_GDS_FILES := $(foreach v,$(FINAL_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
FINAL_LIBS_ENV := SS_LIBS="$(SS_LIBS) $(if $(filter 5_3_eco,$(FINAL_SOURCE)),$(ECO_SS_LIBS))" \
	FF_LIBS="$(FF_LIBS) $(if $(filter 5_3_eco,$(FINAL_SOURCE)),$(ECO_FF_LIBS))" \
	TT_LIBS="$(TT_LIBS) $(if $(filter 5_3_eco,$(FINAL_SOURCE)),$(ECO_TT_LIBS))"

# routing and fill
FILL_CELLS := $(foreach v,$(VT_LIST),FILLERxp5_ASAP7_75t_$(v) FILLER_ASAP7_75t_$(v) DECAPx1_ASAP7_75t_$(v) DECAPx2_ASAP7_75t_$(v) DECAPx4_ASAP7_75t_$(v) DECAPx6_ASAP7_75t_$(v) DECAPx10_ASAP7_75t_$(v))
