# Blencathra-IAD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place picture early check check-selftest ci FORCE
.PHONY: ir-sources kit stitch stitch-selftest cts groute route eco final views signoff routed-gate routed-gate-selftest

PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_DIR := build/flow
CPUS ?= 0-7
THREADS ?= 8
PARAMETERS ?=

# Design sources, the package first
DESIGN_FILES := rtl/iad_pkg.sv $(filter-out rtl/iad_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Slow-corner Liberty for synthesis, LVT first, macros last
SYNTH_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# Kit views for the stream
PYTHON_EXE ?= /opt/eda/bin/python
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Floorplan settings
export PLATFORM_DIR
export FLOW_DIR
export FLOW_KIT := $(FLOW_DIR)/kit
export FLOW_TECH_LEF := $(FLOW_KIT)/asap7_tech_7m.lef
export FLOW_NETLIST := $(FLOW_DIR)/synth/iad.v
export FLOW_SDC := constraints/func.sdc
# Outline frozen with the RTL: 60% fill at 1.6:1 when it was sized
export FLOW_CORE_WIDTH := 403.92
export FLOW_CORE_HEIGHT := 252.72
export FLOW_TAP_DISTANCE := 20
export FLOW_CHANNEL := 15.12
export FLOW_HALO := 0.54
export FLOW_CHANNEL_DENSITY := 50
export FLOW_GRID_MACROS := *grid*
export FLOW_COVARIANCE_MACROS := *cov*
# The reset synchronizers are not scanned: their instances are read from the sources
RESET_SYNCS := $(shell grep -ho "iad_reset_sync *u_[A-Za-z0-9_]*" $(DESIGN_FILES) | awk '{print $$2}')
export FLOW_SCAN_EXCLUDE := $(foreach name,$(RESET_SYNCS),*$(name).stage*)
export FLOW_DENSITY := 0.65
# Density of the lane array in its region at the start of placement
export FLOW_LANES_DENSITY := 0.6
# Tree skew bound in ps; 15 left the routed skew at SS about the same and cost 7 ps of setup
export FLOW_MAX_SKEW := 30
# Evening-out of the built tree: skew limit in ps and rounds
export FLOW_TREE_SKEW := 12
export FLOW_TREE_ROUNDS := 6
export FLOW_THREADS := $(THREADS)
FLOW_SETTINGS := $(sort $(filter FLOW_%,$(.VARIABLES)))
SETTINGS_TEXT := $(foreach name,$(FLOW_SETTINGS),$(name)=$($(name)))

# Hand-off views and the constraints of each mode
export VIEW_DIR := $(FLOW_DIR)/final/views
export VIEW_FUNC_SDC := $(FLOW_SDC) constraints/lockup.sdc
export VIEW_SHIFT_SDC := constraints/shift.sdc

# Run a step, keep its log and add its wall time to times.txt
define timed
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1) started"
	@start=$$(date +%s.%N); \
	if ! $(2) > $(FLOW_DIR)/$(1).log 2>&1; then tail -25 $(FLOW_DIR)/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; fi; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	echo "$(1) $$seconds" >> $(FLOW_DIR)/times.txt; \
	echo "flow: $(1) done in $$seconds s"
endef

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/5_place.png
stitch: $(FLOW_DIR)/6_stitch.odb
cts: $(FLOW_DIR)/7_cts.odb
groute: $(FLOW_DIR)/8_groute.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final/iad.gds $(FLOW_DIR)/final/iad.png
views: $(VIEW_DIR)/iad.gds

# Seven-layer kit views, derived from the installed kit alone
# V9 and the Pad layer sit on M9, so they go with it.
KIT_REMOVED := M8 M9 V7 V8 V9 Pad
KIT_LAYER_MAP := $(FLOW_KIT)/asap7_7m.map
REMOVED_LAYERS := $(foreach layer,$(KIT_REMOVED),-e $(layer))
kit: $(FLOW_TECH_LEF) $(KIT_LAYER_MAP)
$(FLOW_KIT)/stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/tech_lef.py flow/layer_map.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt "$(REMOVED_LAYERS)"
$(FLOW_TECH_LEF): $(FLOW_KIT)/stamp
	$(PYTHON) flow/tech_lef.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $@
	grep -v -w $(REMOVED_LAYERS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl > $(FLOW_KIT)/tracks.tcl
	grep -v -w $(REMOVED_LAYERS) $(PLATFORM_DIR)/setRC.tcl > $(FLOW_KIT)/rc.tcl
$(KIT_LAYER_MAP): $(FLOW_KIT)/stamp
	$(PYTHON_EXE) flow/layer_map.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --remove $(KIT_REMOVED) --out $@

# Stage stamps: a stage is redone when the content of its inputs or settings changes
$(FLOW_DIR)/synth.stamp: $(DESIGN_FILES) FORCE
	@$(PYTHON) flow/stamp.py $@ $(DESIGN_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk $(SYNTH_LIBS) "$(THREADS) $(PARAMETERS)"
$(FLOW_DIR)/1_floorplan.stamp: $(FLOW_NETLIST) $(FLOW_TECH_LEF) FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_NETLIST) $(FLOW_TECH_LEF) $(FLOW_KIT)/tracks.tcl constraints/func.sdc flow/kit.tcl flow/floorplan.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/2_pins.stamp: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/1_floorplan.def flow/pins.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_pins.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/2_pins.def flow/pdn.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/4_scan.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/3_pdn.def flow/scan_swap.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/5_place.stamp: $(FLOW_DIR)/4_scan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/4_scan.def $(FLOW_KIT)/rc.tcl flow/place.tcl flow/unit_cells.py "$(SETTINGS_TEXT)"
$(FLOW_DIR)/6_stitch.stamp: $(FLOW_DIR)/5_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/5_place.def $(FLOW_KIT)/rc.tcl constraints/func.sdc flow/kit.tcl flow/scan_chains.tcl flow/scan_stitch.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/7_cts.stamp: $(FLOW_DIR)/6_stitch.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/6_stitch.def $(FLOW_KIT)/rc.tcl constraints/func.sdc constraints/lockup.sdc constraints/shift.sdc flow/kit.tcl flow/scan_chains.tcl flow/clock_report.tcl tools/tree_repair.tcl flow/cts.tcl flow/shift_hold.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/8_groute.stamp: $(FLOW_DIR)/7_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/7_shift_hold.def $(FLOW_KIT)/rc.tcl constraints/func.sdc constraints/lockup.sdc flow/kit.tcl flow/groute.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/9_route.stamp: $(FLOW_DIR)/8_groute.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/8_groute.def $(FLOW_DIR)/8_groute.guide $(FLOW_KIT)/rc.tcl constraints/func.sdc constraints/lockup.sdc flow/kit.tcl flow/route.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/10_eco.stamp: $(FLOW_DIR)/9_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/9_route.def constraints/func.sdc constraints/lockup.sdc constraints/shift.sdc flow/kit.tcl tools/eco.tcl tools/vt_recover.tcl "$(SETTINGS_TEXT)"
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/10_eco.odb $(KIT_LAYER_MAP) FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/10_eco.def $(KIT_LAYER_MAP) flow/final.tcl flow/stream_gds.py "$(SETTINGS_TEXT)"

# Tool commands for each step
# The stages after placement have their own include, since synthesis's stamp covers tools/flow.mk.
include tools/flow.mk
include tools/route.mk
include tools/equiv.mk
include scripts/sims.mk
include scripts/checks.mk
include scripts/views.mk

# Picture of the placement
$(FLOW_DIR)/5_place.png: $(FLOW_DIR)/5_place.odb flow/picture.py
	$(call timed,picture,$(PYTHON) flow/picture.py $(FLOW_DIR)/5_place.def $@ $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef)

# Picture of the final layout, fill left out
$(FLOW_DIR)/final/iad.png: $(FLOW_DIR)/final/iad.gds flow/picture.py
	$(call timed,picture_final,$(PYTHON) flow/picture.py $(FLOW_DIR)/final/iad.def $@ $(CELL_LEFS) $(MACRO_LEFS))

# Floorplan and scan targets on the placed design
check: $(FLOW_DIR)/final/iad.gds
	CHECK_DEF=$(FLOW_DIR)/final/iad.def CHECK_SDC="constraints/func.sdc constraints/lockup.sdc" taskset -c $(CPUS) openroad -no_init -exit scripts/check_floorplan.tcl \
	  | tee $(FLOW_DIR)/check_func.log | grep "^check:"
	CHECK_DEF=$(FLOW_DIR)/final/iad.def CHECK_SDC=constraints/shift.sdc taskset -c $(CPUS) openroad -no_init -exit scripts/check_floorplan.tcl \
	  | tee $(FLOW_DIR)/check_shift.log | grep "^check:"

# The check must fail on a placement with a macro turned to S, two north pins swapped, a buffer in a gap between stacked
# macros and an SDC with a dead name, for those reasons
check-selftest: $(FLOW_DIR)/final/iad.gds
	$(PYTHON) scripts/spoil_placement.py $(FLOW_DIR)/final/iad.def $(FLOW_DIR)/spoiled.def $(FLOW_SDC) $(FLOW_DIR)/spoiled.sdc
	if CHECK_DEF=$(FLOW_DIR)/spoiled.def CHECK_SDC=$(FLOW_DIR)/spoiled.sdc taskset -c $(CPUS) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_spoiled.log 2>&1; then \
	  echo "check-selftest: the check passed a spoiled placement"; exit 1; fi
	grep "^check: FAIL" $(FLOW_DIR)/check_spoiled.log
	grep -q "FAIL .* is turned R180" $(FLOW_DIR)/check_spoiled.log
	grep -q "FAIL .*u_no_such_unit.* matches nothing" $(FLOW_DIR)/check_spoiled.log
	grep -qF "north edge out of the neighbours' order at pin 0: grid_data[1] where grid_data[0] belongs" $(FLOW_DIR)/check_spoiled.log
	grep -q "FAIL .* lies in the gap between" $(FLOW_DIR)/check_spoiled.log
	@echo "check-selftest: the check failed the spoiled placement for all four planted faults, as it should"

# Routed timing and router violations from the flow's own reports
# The descriptor's reserved bits are read by nothing, so they are the only unconstrained endpoints allowed.
UNREAD_INPUTS := desc_data[60] desc_data[61] desc_data[62] desc_data[63]
GATE_LOGS = --timing $(1)/timing_func.log $(1)/timing_shift.log --route $(1)/route.log --eco $(1)/eco_func.log $(1)/eco_shift.log \
  --unread $(foreach port,$(UNREAD_INPUTS),'$(port)')
routed-gate: $(FLOW_DIR)/final/timing_func.spef $(FLOW_DIR)/final/timing_shift.spef
	$(PYTHON) scripts/routed_gate.py $(call GATE_LOGS,$(FLOW_DIR))

# The gate must fail on a setup miss and on a router violation, for those reasons
routed-gate-selftest: $(FLOW_DIR)/final/timing_func.spef $(FLOW_DIR)/final/timing_shift.spef
	rm -rf $(FLOW_DIR)/gate_selftest && mkdir -p $(FLOW_DIR)/gate_selftest
	cp $(FLOW_DIR)/timing_shift.log $(FLOW_DIR)/eco_func.log $(FLOW_DIR)/eco_shift.log $(FLOW_DIR)/gate_selftest/
	sed '/^timing: func setup/{n;s/^worst slack max .*/worst slack max -12.3/}' $(FLOW_DIR)/timing_func.log > $(FLOW_DIR)/gate_selftest/timing_func.log
	sed 's/^route: [0-9]* router violations/route: 3 router violations/' $(FLOW_DIR)/route.log > $(FLOW_DIR)/gate_selftest/route.log
	if $(PYTHON) scripts/routed_gate.py $(call GATE_LOGS,$(FLOW_DIR)/gate_selftest) > $(FLOW_DIR)/gate_selftest.log 2>&1; then \
	  echo "routed-gate-selftest: the gate passed a planted miss"; exit 1; fi
	grep -F "FAIL func setup worst -12.3 ps" $(FLOW_DIR)/gate_selftest.log
	grep -F "FAIL detailed routing left 3 violations" $(FLOW_DIR)/gate_selftest.log
	@echo "routed-gate-selftest: the gate failed both planted misses, as it should"

# Feed points in the sign-off configuration, from the final layout's M7 straps
ir-sources: $(FLOW_DIR)/final/iad.gds
	$(PYTHON) flow/ir_sources.py $(FLOW_DIR)/final/iad.def signoff/iad.toml

# Sign-off's early run on the placed design
early: $(FLOW_DIR)/7_cts.odb
	signoff run signoff/iad.toml --out $(FLOW_DIR)/signoff_early --early $(FLOW_DIR)/7_shift_hold.def

# Whole sign-off run and the project's own checks, from the sources
signoff:
	bash scripts/signoff.sh

# Continuous integration, the README's test command
ci:
	bash scripts/ci.sh

FORCE:
