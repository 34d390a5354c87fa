FLOW_HOME ?= /opt/orfs/flow
DESIGN := havant_sltx
BUILD := build/flow
LIB_COPY := $(BUILD)/objects/lib
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

include flow/config.mk

DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

CONFIG_VARS := $(shell sed -n 's/^\([A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/config.mk)
export $(CONFIG_VARS)
export FLOW_HOME DESIGN BUILD REPORTS SDC_FUNC SDC_SHIFT
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(NUM_THREADS)

# A stage runs again only when the content of its inputs or of its settings has
# changed, since a fresh checkout gives every file a new date.
# $(1) stage, $(2) input files, $(3) settings, $(4) command, $(5) result
define stage
@mkdir -p $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/objects; \
key=$$( { cat $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | sha256sum | cut -c1-32 ); \
if [ -f $(STAMPS)/$(1) ] && [ -f $(5) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$key" ]; then \
  echo "$(1) up to date"; \
else \
  rm -f $(STAMPS)/$(1); echo "$(1) running"; start=$$(date +%s); \
  if ! ( $(4) ) > $(LOGS)/$(1).log 2>&1; then tail -40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; fi; \
  echo "$$key" > $(STAMPS)/$(1); echo "$(1) done in $$(( $$(date +%s) - start )) s"; \
fi
endef

.PHONY: signoff run-tcl run-python all libs synth floorplan pdn gplace place cts grt route eco final check-floorplan check-floorplan-faults check-scan check-scan-faults power-sources ci-flow ci unit

all: final

# plain copies of the gzipped views
$(LIB_COPY)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(LIB_COPY)
	gunzip -c $< > $@

$(LIB_COPY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(LIB_COPY)
	cp $< $@

# The SRAMs have one view for every corner. The fast and typical corners read
# copies under library names of their own, since a library is read only once
# by name.
$(LIB_COPY)/%_ff.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(LIB_COPY)
	sed 's/^library(\([^)]*\))/library(\1_ff)/' $< > $@

$(LIB_COPY)/%_tt.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(LIB_COPY)
	sed 's/^library(\([^)]*\))/library(\1_tt)/' $< > $@

libs: $(SS_LIBS) $(FF_LIBS) $(TT_LIBS) $(MACRO_FF_LIBS) $(MACRO_TT_LIBS) $(ECO_SS_LIBS) $(ECO_FF_LIBS) $(ECO_TT_LIBS)

# synthesis
SYNTH_SETTINGS := VT_LIST DONT_USE CLOCK_PERIOD_PS ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO
SYNTH_ENV = RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_DELAY_PS=$(ABC_DELAY_PS) ABC_DRIVER=$(ABC_DRIVER) \
	ABC_LOAD_FF=$(ABC_LOAD_FF) TIE_HI="$(TIE_HI)" TIE_LO="$(TIE_LO)" BUFFER_CELL=BUFx2_ASAP7_75t_$(VT)

synth: libs
	$(call stage,1_synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_cells.py,$(SYNTH_SETTINGS), \
	  $(SYNTH_ENV) SYNTH_HIER=1 OUTPUT=$(BUILD)/objects/1_synth_units.json REPORT=$(REPORTS)/synth_units_stat.txt \
	    yosys -q -l $(LOGS)/1_synth_units.log -c flow/synth.tcl > /dev/null & units=$$!; \
	  $(SYNTH_ENV) OUTPUT=$(BUILD)/1_synth.v REPORT=$(REPORTS)/synth_stat.txt \
	    yosys -l $(LOGS)/1_synth_flat.log -c flow/synth.tcl > /dev/null && wait $$units && \
	  python3 flow/synth_cells.py $(BUILD)/objects/1_synth_units.json $(REPORTS)/synth_stat.txt $(LOGS)/1_synth_flat.log > $(REPORTS)/synth_cells.txt \
	,$(BUILD)/1_synth.v)

# floorplan
floorplan: synth
	$(call stage,2_1_floorplan,$(STAMPS)/1_synth flow/floorplan.tcl flow/read_libs.tcl flow/design_setup.tcl, \
	  CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y PLACE_SITE DONT_USE_PLACE, \
	  $(OPENROAD) flow/floorplan.tcl,$(BUILD)/2_1_floorplan.odb)
	$(call stage,2_2_scan,$(STAMPS)/2_1_floorplan flow/scan_replace.py,SCAN_FLOP SCAN_SKIP SCAN_ENABLE_LEAF SCAN_ENABLE_BRANCH, \
	  $(OPENROAD_PYTHON) flow/scan_replace.py,$(BUILD)/2_2_scan.odb)
	$(call stage,2_3_macros,$(STAMPS)/2_2_scan flow/macro_place.py,MACRO_HALO CHANNEL_WIDTH CODED_EAST_GAP MACRO_STACK_GAP, \
	  $(OPENROAD_PYTHON) flow/macro_place.py,$(BUILD)/2_3_macros.odb)
	$(call stage,2_4_pins,$(STAMPS)/2_3_macros flow/pin_place.py,PIN_ORDER PIN_LAYERS, \
	  $(OPENROAD_PYTHON) flow/pin_place.py,$(BUILD)/2_4_pins.odb)
	$(call stage,2_5_tapcell,$(STAMPS)/2_4_pins flow/tapcell.tcl,TAP_CELL TAP_DISTANCE MACRO_HALO, \
	  $(OPENROAD) flow/tapcell.tcl,$(BUILD)/2_5_tapcell.odb)

# power grid
pdn: floorplan
	$(call stage,2_6_pdn,$(STAMPS)/2_5_tapcell flow/pdn.tcl flow/checks.tcl,PDN_M7_WIDTH PDN_M7_PITCH PDN_TOP_WIDTH PDN_TOP_PITCH, \
	  $(OPENROAD) flow/pdn.tcl,$(BUILD)/2_6_pdn.odb)

# placement
PLACE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT
gplace: pdn
	$(call stage,3_1_gplace,$(STAMPS)/2_6_pdn flow/global_place.tcl $(SDC_FUNC),$(PLACE_SETTINGS) PLACE_DENSITY CELL_PAD, \
	  $(OPENROAD) flow/global_place.tcl,$(BUILD)/3_1_gplace.odb)
	$(call stage,3_2_scan_stitch,$(STAMPS)/3_1_gplace flow/scan_stitch.py scripts/check_scan_chains.py flow/layout_picture.py,SCAN_CHAINS SYNC_FIRST_STAGE LOCKUP_LATCH SCAN_ENABLE_LEAF SCAN_ENABLE_LEAF_PINS SCAN_ENABLE_BRANCH SCAN_ENABLE_BRANCH_FANOUT SCAN_ENABLE_WIRE_UM SCAN_ENABLE_ROOT, \
	  $(OPENROAD_PYTHON) flow/scan_stitch.py && \
	  $(OPENROAD_PYTHON) scripts/check_scan_chains.py $(BUILD)/3_2_scan_stitch.odb && \
	  $(OPENROAD_PYTHON) flow/layout_picture.py $(BUILD)/3_2_scan_stitch.odb $(REPORTS)/3_gplace.png,$(BUILD)/3_2_scan_stitch.odb)

place: gplace
	$(call stage,3_3_place,$(STAMPS)/3_2_scan_stitch flow/detail_place.tcl flow/scan_free.tcl flow/report.tcl flow/layout_picture.py,$(PLACE_SETTINGS) CELL_PAD TIE_HI TIE_LO PLACE_SETUP_MARGIN_PS, \
	  STAGE=3_place $(OPENROAD) flow/detail_place.tcl && \
	  $(OPENROAD_PYTHON) flow/layout_picture.py $(BUILD)/3_3_place.odb $(REPORTS)/3_place.png,$(BUILD)/3_3_place.odb)

# clock tree
# The tree and shift-mode hold repair come first, functional repair and the
# reports in a second session.
CTS_SETTINGS := CTS_BUFFER CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUFFER CTS_DELAY_STEP_PS \
	PORT_SKEW_TARGET_PS SHIFT_HOLD_BUFFER_PCT CLOCK_WIRE_LAYER HOLD_MARGIN_PS SETUP_MARGIN_PS CTS_GATE_CELLS CTS_SLEW_TARGET_PS CTS_SHARED_LEAD_PS CTS_RAISE_SLACK_PS
CTS_FILES := flow/cts.tcl flow/cts_timing.tcl flow/clock_query.tcl flow/clock_report.tcl flow/clock_picture.py \
	flow/read_libs.tcl flow/report.tcl flow/scan_free.tcl $(SDC_FUNC) $(SDC_SHIFT)
cts: place
	$(call stage,4_cts,$(STAMPS)/3_3_place $(CTS_FILES),$(CTS_SETTINGS) $(PLACE_SETTINGS), \
	  STAGE=4_cts $(OPENROAD) flow/cts.tcl && \
	  STAGE=4_cts $(OPENROAD) flow/cts_timing.tcl && \
	  $(OPENROAD_PYTHON) flow/clock_picture.py $(BUILD)/4_cts.odb $(REPORTS)/4_cts_clocks.png 'ICG*' clk hclk,$(BUILD)/4_cts.odb)

# routing; make grt stops after global route
grt: cts
	$(call stage,5_1_grt,$(STAMPS)/4_cts flow/enable_bypass.tcl flow/checks.tcl flow/global_route.tcl flow/grt_layers.tcl flow/clock_query.tcl flow/report.tcl,GRT_SLEW_MARGIN_PCT GRT_LAYER_ADJUST GRT_BYPASS_SLACK_PS GRT_BYPASS_CHAIN GRT_BYPASS_BUFFER $(CTS_SETTINGS) $(PLACE_SETTINGS), \
	  $(OPENROAD) flow/enable_bypass.tcl && STAGE=5_grt $(OPENROAD) flow/global_route.tcl,$(BUILD)/5_1_grt.odb)

route: grt
	$(call stage,5_2_route,$(STAMPS)/5_1_grt flow/detail_route.tcl,FILL_CELLS $(PLACE_SETTINGS), \
	  $(OPENROAD) flow/detail_route.tcl,$(BUILD)/5_2_route.odb)

# clock ECO on the routed database (flow/clock_eco.tcl): idle lead buffers
# out, late port registers onto a branch of their own; only the nets whose
# pins changed are routed again
CLOCK_ECO_SETTINGS := ECO_PORT_TARGET_PS ECO_PORT_BUFFER ECO_PORT_LEVELS ECO_PORT_CLUSTER_UM
.PHONY: clock-eco
clock-eco: route libs
	$(call stage,5_2_clock_eco,$(STAMPS)/5_2_route flow/extract.tcl flow/clock_eco.tcl flow/clock_query.tcl flow/checks.tcl flow/grt_layers.tcl $(SDC_FUNC),$(CLOCK_ECO_SETTINGS) FILL_CELLS GRT_LAYER_ADJUST $(PLACE_SETTINGS), \
	  EXTRACT_STAGE=5_2_route $(OPENROAD) flow/extract.tcl && \
	  $(OPENROAD) flow/clock_eco.tcl,$(BUILD)/5_2_clock_eco.odb)

# repair on the routed layout's extracted parasitics, in both modes, by
# threshold flavour alone, from ECO_SOURCE (flow/config.mk)
ECO_SETTINGS := ECO_VT ECO_LEFS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SLEW_LIMIT_PS ECO_SLEW_MARGIN_PCT ECO_SOURCE ECO_PORT_TARGET_PS ECO_LEAD_LOADS
eco: $(if $(filter 5_2_clock_eco,$(ECO_SOURCE)),clock-eco,route) libs
	$(call stage,5_3_eco,$(STAMPS)/$(ECO_SOURCE) flow/extract.tcl flow/eco.tcl flow/eco_apply.py flow/clock_query.tcl flow/grt_layers.tcl flow/scan_free.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ECO_SETTINGS) GRT_LAYER_ADJUST $(PLACE_SETTINGS), \
	  EXTRACT_STAGE=$(ECO_SOURCE) $(OPENROAD) flow/extract.tcl && \
	  SS_LIBS="$(SS_LIBS) $(ECO_SS_LIBS)" FF_LIBS="$(FF_LIBS) $(ECO_FF_LIBS)" $(OPENROAD) flow/eco.tcl && \
	  $(OPENROAD_PYTHON) flow/eco_apply.py,$(BUILD)/5_3_eco.odb)

# final database, views and layout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# FINAL_SOURCE (flow/config.mk) names the stage that the final database is
# written from, the detailed route or the repair stage after it.
final: $(if $(filter 5_3_eco,$(FINAL_SOURCE)),eco,route)
	$(call stage,6_final,$(STAMPS)/$(FINAL_SOURCE) flow/final.tcl flow/report.tcl flow/clock_query.tcl flow/clock_report.tcl flow/gds.py flow/layout_picture.py,FINAL_GDS_FILES FINAL_SC_LEFS FINAL_SOURCE, \
	  STAGE=6_final $(FINAL_LIBS_ENV) $(OPENROAD) flow/final.tcl && \
	  KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_FILES="$(FINAL_GDS_FILES)" GDS_LEFS="$(TECH_LEF) $(FINAL_SC_LEFS) $(MACRO_LEFS)" GDS_DEF=$(BUILD)/6_final.def \
	    GDS_OUT=$(BUILD)/6_final.gds klayout -zz -r flow/gds.py && \
	  $(OPENROAD_PYTHON) flow/layout_picture.py $(BUILD)/6_final.odb $(REPORTS)/6_final.png,$(BUILD)/6_final.gds)

# views for the SoC's integration, from the final database of any built
# folder, without the sign-off tool or its files
HANDOFF = $(BUILD)/handoff
.PHONY: handoff handoff-faults

handoff: libs
	$(FINAL_LIBS_ENV) HANDOFF=$(HANDOFF) HANDOFF_POWER=$(POWER_BUILD)/report flow/handoff.sh

# each read-back must fail on a damaged copy of its view
handoff-faults:
	HANDOFF=$(HANDOFF) tests/faults/handoff_faults.sh

# sign-off of the built layout: the sign-off command in both modes with its
# figures recorded, beside it the project's own checks. Every step runs, and
# the target fails at the end if any step failed.
signoff: final
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run signoff/$(DESIGN).toml -D stage=$(BUILD) --record --out $(BUILD)/signoff/$(DESIGN) > $(BUILD)/signoff/run.log 2>&1 & command=$$!; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xsim || status=1; \
	$(MAKE) rtl-equiv || status=1; \
	$(MAKE) power || status=1; \
	wait $$command || status=1; \
	cat $(BUILD)/signoff/run.log; \
	exit $$status

# the sign-off bench runs again with three parity rows, on a copy of the RTL
.PHONY: bench-rows
bench-rows:
	scripts/bench_rows.sh 3

# checks
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_5_tapcell.odb $(BUILD)/3_2_scan_stitch.odb

# the grid must exist: this reads it and builds nothing
power-sources:
	$(OPENROAD_PYTHON) flow/power_sources.py $(BUILD)/2_6_pdn.odb | grep "^\[power\]\|^sources\." > $(REPORTS)/power_sources.toml
	@echo "[power] sources for signoff/$(DESIGN).toml are in $(REPORTS)/power_sources.toml"

# the flow through global placement and scan stitching, with its checks
ci-flow: gplace

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage
	$(MAKE) ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan_stitch.odb
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-faults
	$(MAKE) check-scan-faults
	$(MAKE) gating
	$(MAKE) bench-rows
	$(MAKE) gating-faults
	$(MAKE) unit-faults
	$(MAKE) rtl-equiv-faults

check-scan:
	$(OPENROAD_PYTHON) scripts/check_scan_chains.py $(BUILD)/3_2_scan_stitch.odb

# the scan check must fail with a synchroniser's stages parted
check-scan-faults: gplace
	@mkdir -p $(BUILD)/faults
	@$(OPENROAD_PYTHON) tests/faults/floorplan_faults.py $(BUILD)/3_2_scan_stitch.odb $(BUILD)/faults/sync.odb sync > /dev/null 2>&1 || exit 1; \
	if $(OPENROAD_PYTHON) scripts/check_scan_chains.py $(BUILD)/faults/sync.odb > $(BUILD)/faults/sync.log 2>&1; then \
	  echo "scan check passed a database with fault sync"; exit 1; \
	fi; \
	grep FAIL $(BUILD)/faults/sync.log

# the floorplan check must fail on a database with a planted fault
check-floorplan-faults: gplace
	@mkdir -p $(BUILD)/faults
	@for fault in scan_enable pin; do \
	  $(OPENROAD_PYTHON) tests/faults/floorplan_faults.py $(BUILD)/3_2_scan_stitch.odb $(BUILD)/faults/$$fault.odb $$fault > /dev/null 2>&1 || exit 1; \
	  if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/2_5_tapcell.odb $(BUILD)/faults/$$fault.odb > $(BUILD)/faults/$$fault.log 2>&1; then \
	    echo "floorplan check passed a database with fault $$fault"; exit 1; \
	  fi; \
	  grep FAIL $(BUILD)/faults/$$fault.log; \
	done

# The RTL against the flow's synthesis, unit by unit, from reset. It stands in
# for the sign-off rtl check, which loses the registers that synthesis renames.
.PHONY: rtl-equiv rtl-equiv-faults
RTL_EQUIV_UNITS := limiter_cache rate_matcher sci_ingress sci_stream replay_store re_map re_fetch
RTL_EQUIV = $(SYNTH_ENV) LIB_COPY=$(LIB_COPY) RTL_EQUIV_BUILD=$(BUILD)/rtl_equiv tests/rtl_equiv/prove.sh
rtl-equiv: libs
	@status=0; for unit in $(RTL_EQUIV_UNITS); do $(RTL_EQUIV) $$unit || status=1; done; exit $$status

# the proof must fail on a netlist with two fill selects crossed
rtl-equiv-faults: libs
	@$(RTL_EQUIV) limiter_cache > /dev/null || exit 1
	@python3 tests/faults/netlist_faults.py $(BUILD)/rtl_equiv/limiter_cache/synth.v $(BUILD)/rtl_equiv/crossed.v crossed || exit 1
	@if $(RTL_EQUIV) limiter_cache $(BUILD)/rtl_equiv/crossed.v; then \
	  echo "rtl equivalence passed a netlist with fault crossed"; exit 1; \
	fi

# gate-level checks of the netlist: scan shift and reset X check
.PHONY: scan-sim xsim scan-sim-faults xsim-faults
GATE := $(BUILD)/gate
GATE_DB ?= $(BUILD)/6_final.odb
GATE_STEM = $(basename $(notdir $(GATE_DB)))
GATE_NETLIST = $(GATE)/scan/$(GATE_STEM).v
GATE_ORDER = $(GATE)/scan/$(GATE_STEM)_order.txt
SCAN_FAULTS := break cross_swap order_swap se_tied lockup_bypass negedge

scan-sim:
	python3 scripts/scan_sim.py $(GATE_DB) --out $(GATE)/scan

xsim:
	python3 scripts/xsim.py $(GATE_DB) --out $(GATE)/x

# each check must fail on a copy of the netlist with a planted fault
scan-sim-faults: scan-sim
	@mkdir -p $(GATE)/faults
	@for fault in $(SCAN_FAULTS); do \
	  python3 tests/faults/scan_faults.py $(GATE_NETLIST) $(GATE_ORDER) $(GATE)/faults/$$fault.v $$fault || exit 1; \
	  if python3 scripts/scan_sim.py $(GATE)/faults/$$fault.v --out $(GATE)/faults/$$fault --golden $(GATE_ORDER) \
	      > $(GATE)/faults/$$fault.log 2>&1; then \
	    echo "scan check passed a netlist with fault $$fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(GATE)/faults/$$fault.log | head -2; \
	done

xsim-faults: scan-sim
	@mkdir -p $(GATE)/faults
	@python3 tests/faults/scan_faults.py $(GATE_NETLIST) - $(GATE)/faults/x_control.v x_control || exit 1; \
	if python3 scripts/xsim.py $(GATE)/faults/x_control.v --out $(GATE)/faults/x_control \
	    > $(GATE)/faults/x_control.log 2>&1; then \
	  echo "x check passed a netlist with fault x_control"; exit 1; \
	fi; \
	grep "^FAIL" $(GATE)/faults/x_control.log
	@if python3 scripts/xsim.py $(GATE_NETLIST) --out $(GATE)/x_no_reset --no-reset > $(GATE)/x_no_reset.log 2>&1; then \
	  echo "x check passed a run without reset"; exit 1; \
	fi; \
	grep "^FAIL  x simulation" $(GATE)/x_no_reset.log

# standard-cell power at full, partial and idle load on the final netlist
POWER_FINAL ?= 6_final
POWER_BUILD ?= $(BUILD)/power
POWER_CORNER ?= tt
export POWER_FINAL POWER_CORNER
.PHONY: power power-sim power-analyse power-faults

power-sim:
	VT_LIST="$(FINAL_VT_LIST)" POWER_STAGE=$(BUILD) POWER_BUILD=$(POWER_BUILD)/activity scripts/power_sim.sh

power-analyse:
	VT_LIST="$(FINAL_VT_LIST)" POWER_STAGE=$(BUILD) scripts/power_analyse.sh $(POWER_BUILD)/activity $(POWER_BUILD)/report

power: power-sim
	$(MAKE) power-analyse

# the power check must fail with the full and idle activity swapped, and on a
# damaged unit table
power-faults:
	POWER_STAGE=$(BUILD) tests/gate/power/swapped_activity.sh $(POWER_BUILD)/activity $(POWER_BUILD)/faults/swapped
	tests/gate/power/unit_faults.sh $(POWER_BUILD)/activity $(POWER_BUILD)/report $(POWER_BUILD)/faults/units

# unit benches
UNIT_BUILD := build/unit
VERILATOR_UNIT := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2

unit:
	@mkdir -p $(UNIT_BUILD)
	python3 tests/model/run.py
	LDPC_BUILD=$(UNIT_BUILD)/ldpc scripts/run_ldpc_tb.sh 1
	SYMBOL_BUILD=$(UNIT_BUILD)/symbol scripts/run_symbol_tb.sh
	tests/unit/run_limiter.sh
	$(VERILATOR_UNIT) --top-module tb_ingress_tb -Mdir $(UNIT_BUILD)/ingress -o ingress_sim \
	  tests/unit/tb_ingress_tb.sv rtl/tb_ingress.sv rtl/crc_parallel.sv rtl/crc_rewind.sv rtl/clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.sv > $(UNIT_BUILD)/ingress.log
	for test in crc zc multi reset rate random; do $(UNIT_BUILD)/ingress/ingress_sim +case=$$test | grep -E "^PASS" || exit 1; done
	$(VERILATOR_UNIT) --top-module tb_planner_tb -Mdir $(UNIT_BUILD)/planner -o planner_sim \
	  tests/unit/tb_planner_tb.sv rtl/tb_planner.sv rtl/seq_mac.sv rtl/seq_divider.sv rtl/clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.sv > $(UNIT_BUILD)/planner.log
	$(UNIT_BUILD)/planner/planner_sim | grep -E "^PASS"
	$(VERILATOR_UNIT) --timescale 1ns/1ps --top-module rate_matcher_tb -Mdir $(UNIT_BUILD)/ratematch -o ratematch_sim \
	  tests/unit/rate_matcher_tb.sv rtl/rate_match*.sv rtl/sram_256x128.sv rtl/clock_gate.sv tb/macros/fakeram_256x128.sv tb/macros/ICGx1_ASAP7_75t_R.sv > $(UNIT_BUILD)/ratematch.log
	for test in mixed edge stress blocks reset rate rate_traffic rate_burst rate_small; do $(UNIT_BUILD)/ratematch/ratematch_sim +case=tests/cases/ratematch/$$test | grep -E "^PASS" || exit 1; done
	$(VERILATOR_UNIT) --top-module schedule_rom_tb -Mdir $(UNIT_BUILD)/schedule_rom -o schedule_rom_sim \
	  tests/unit/schedule_rom_tb.sv rtl/ldpc_schedule_rom.sv > $(UNIT_BUILD)/schedule_rom.log
	$(UNIT_BUILD)/schedule_rom/schedule_rom_sim | grep -E "^PASS"

# the schedule rom bench must fail with mutant 98, the middle field of the
# address turned at the last low position without an advance
.PHONY: unit-faults
unit-faults:
	UNIT_BUILD=$(UNIT_BUILD) tests/faults/schedule_rom_faults.sh

# encoder clock gates above the active Zc and the fetched-beat gate of the
# symbol builder, on the RTL with the top-level bench
.PHONY: gating gating-faults
gating:
	tests/gating/run.sh

# the counts must fail when every lane above Zc is cleared for each TB and the
# fetched beat is clocked at every advance
gating-faults:
	tests/gating/run.sh --fault

# the clock report on any database with a built tree:
# make clock-report CLOCK_DB=build/flow/4_cts.odb
CLOCK_DB ?= $(BUILD)/4_cts.odb
export CLOCK_DB
.PHONY: clock-report
clock-report:
	STAGE=$(basename $(notdir $(CLOCK_DB))) $(OPENROAD) tests/cts/clock_report.tcl

# one Tcl or Python script in the flow's environment, for analysis:
# make run-tcl SCRIPT=file.tcl BUILD=build/flow
run-tcl:
	$(OPENROAD) $(SCRIPT)

run-python:
	$(OPENROAD_PYTHON) $(SCRIPT)
