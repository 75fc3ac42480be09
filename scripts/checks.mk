# Layout checks on the final layout

.PHONY: layout-checks layout-checks-selftest
.PHONY: check-slvt check-grid check-upper check-upper-gds check-utilization check-clock-tree check-clock-slew
.PHONY: selftest-slvt selftest-grid selftest-upper selftest-upper-gds selftest-utilization selftest-clock-tree selftest-clock-slew

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_DIR ?= build/flow
CHECKS_DIR := $(FLOW_DIR)/checks
CHECKS := scripts/layout_checks

# Final layout and kit views
CHECK_DEF ?= $(FLOW_DIR)/final/iad.def
CHECK_GDS ?= $(FLOW_DIR)/final/iad.gds
CHECK_TECH_LEF ?= $(FLOW_DIR)/kit/asap7_tech_7m.lef
CHECK_KIT_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECK_LEFS ?= $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CHECK_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
CHECK_LYT ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CHECK_LYP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
CHECK_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
CHECK_SKEW_LIMIT ?= 60
# Sign-off's parasitics, where given, take the place of the extraction
CHECK_SPEF ?=
PARASITICS := $(if $(CHECK_SPEF),$(CHECK_SPEF),$(CHECKS_DIR)/iad.spef)

# Settings of the timing scripts, with the parasitics to read
timing_env = CHECK_PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TECH_LEF=$(CHECK_TECH_LEF) CHECK_LEFS="$(CHECK_LEFS)" \
  CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(1)

# Commands of the checks, each taking its input last
SLVT_CHECK = $(PYTHON) $(CHECKS)/slvt_share.py
GRID_CHECK = $(PYTHON) $(CHECKS)/grid_tracks.py --tech-lef $(CHECK_TECH_LEF) --lef $(CHECK_LEFS) --
UPPER_CHECK = $(PYTHON) $(CHECKS)/upper_layers.py --tech-lef $(CHECK_TECH_LEF) --kit-lef $(CHECK_KIT_LEF) --lef $(CHECK_LEFS) --
UPPER_GDS_CHECK = $(PYTHON_EXE) $(CHECKS)/upper_layers_gds.py --lyt $(CHECK_LYT) --lyp $(CHECK_LYP)
UTILIZATION_CHECK = $(PYTHON) $(CHECKS)/utilization.py --lef $(CHECK_TECH_LEF) $(CHECK_LEFS) --
CLOCK_TREE_CHECK = CHECK_SDC=constraints/func.sdc CHECK_CLOCKS="clk_core clk_ring" CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
  openroad -no_init -exit $(CHECKS)/clock_tree.tcl
CLOCK_SLEW_CHECK = $(PYTHON) $(CHECKS)/clock_slew.py

# Run a check and keep its log
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: $(1) on $(2)"
	@code=0; $(3) > $(CHECKS_DIR)/$(1).log 2>&1 || code=$$?; grep -E "^[a-z_]+: " $(CHECKS_DIR)/$(1).log; exit $$code
endef

# Run a check on a faulty input and pass only if it ends with the given code and its log matches each pattern
define expect_fault
	@mkdir -p $(CHECKS_DIR)/selftest
	@code=0; $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1 || code=$$?; \
	grep -E "^[a-z_]+: " $(CHECKS_DIR)/selftest/$(1).log; \
	if [ $$code -ne $(3) ]; then echo "selftest: $(1): the check ended with $$code, not $(3)"; exit 1; fi; \
	for pattern in $(4); do \
	  grep -Eq "$$pattern" $(CHECKS_DIR)/selftest/$(1).log || { echo "selftest: $(1): no line matches '$$pattern'"; exit 1; }; \
	done; \
	echo "selftest: $(1): the check failed the faulty input for the planted reason"
endef

# All checks, each run even after another misses
layout-checks:
	@failed=""; \
	for name in slvt grid upper upper-gds utilization clock-tree clock-slew; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS all seven"

check-slvt:
	$(call run_check,slvt,$(CHECK_DEF),$(SLVT_CHECK) $(CHECK_DEF))

check-grid:
	$(call run_check,grid,$(CHECK_DEF),$(GRID_CHECK) $(CHECK_DEF))

check-upper:
	$(call run_check,upper,$(CHECK_DEF),$(UPPER_CHECK) $(CHECK_DEF))

check-upper-gds:
	$(call run_check,upper_gds,$(CHECK_GDS),$(UPPER_GDS_CHECK) $(CHECK_GDS))

check-utilization:
	$(call run_check,utilization,$(CHECK_DEF),$(UTILIZATION_CHECK) $(CHECK_DEF))

# The fast corner runs first, since only the slow one can miss
check-clock-tree: $(PARASITICS)
	$(call run_check,clock_tree_FF,$(CHECK_DEF),$(call timing_env,$(PARASITICS)) CHECK_CORNER=FF $(CLOCK_TREE_CHECK))
	$(call run_check,clock_tree_SS,$(CHECK_DEF),$(call timing_env,$(PARASITICS)) CHECK_CORNER=SS $(CLOCK_TREE_CHECK))

check-clock-slew: $(PARASITICS)
	$(call run_check,clock_slew,$(CHECK_DEF),$(call timing_env,$(PARASITICS)) $(CLOCK_SLEW_CHECK) --out $(CHECKS_DIR) \
	  --mode func constraints/func.sdc --mode shift constraints/shift.sdc)

# Parasitics of the final layout
$(CHECKS_DIR)/iad.spef: $(CHECK_DEF) $(CHECKS)/extract.tcl
	$(call run_check,extract,$(CHECK_DEF),CHECK_TECH_LEF=$(CHECK_TECH_LEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) \
	  CHECK_RCX_RULES=$(CHECK_RCX_RULES) CHECK_SPEF=$@.part openroad -no_init -exit $(CHECKS)/extract.tcl)
	mv $@.part $@

# Self-tests, each on a copy of the final layout with one fault planted
FAULTY := $(CHECKS_DIR)/selftest
BAD_INPUT = $(PYTHON) $(CHECKS)/make_bad_inputs.py

layout-checks-selftest:
	@failed=""; \
	for name in slvt grid upper upper-gds utilization clock-tree clock-slew; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: FAIL$$failed"; exit 1; fi; \
	echo "selftest: every check failed its faulty inputs"

selftest-slvt:
	@mkdir -p $(FAULTY)
	$(BAD_INPUT) slvt $(CHECK_DEF) $(FAULTY)/slvt.def
	$(call expect_fault,slvt,$(SLVT_CHECK) $(FAULTY)/slvt.def,1,"FAIL SLVT share 40\.")

selftest-grid:
	@mkdir -p $(FAULTY)
	$(BAD_INPUT) grid $(CHECK_DEF) $(FAULTY)/grid.def
	$(call expect_fault,grid,$(GRID_CHECK) $(FAULTY)/grid.def,1,"FAIL M6 grid share" "FAIL M7 grid share")

selftest-upper:
	@mkdir -p $(FAULTY)
	$(BAD_INPUT) upper $(CHECK_DEF) $(FAULTY)/upper.def
	$(call expect_fault,upper,$(UPPER_CHECK) $(FAULTY)/upper.def,1,"found net .* on M8" "FAIL 1 shapes above M7")

selftest-upper-gds:
	@mkdir -p $(FAULTY)
	$(PYTHON_EXE) $(CHECKS)/make_bad_inputs.py m8 $(CHECK_GDS) $(FAULTY)/m8.gds --lyt $(CHECK_LYT)
	$(call expect_fault,upper_gds_m8,$(UPPER_GDS_CHECK) $(FAULTY)/m8.gds,1,"found 1 shapes on M8" "FAIL 1 shapes above M7")
	$(PYTHON_EXE) $(CHECKS)/make_bad_inputs.py empty $(CHECK_GDS) $(FAULTY)/empty.gds --lyt $(CHECK_LYT)
	$(call expect_fault,upper_gds_empty,$(UPPER_GDS_CHECK) $(FAULTY)/empty.gds,1,"FAIL M1 has no shapes" "FAIL M7 has no shapes")
	$(PYTHON_EXE) $(CHECKS)/make_bad_inputs.py v7pin $(CHECK_GDS) $(FAULTY)/v7pin.gds --lyt $(CHECK_LYT) --lyp $(CHECK_LYP)
	$(call expect_fault,upper_gds_v7pin,$(UPPER_GDS_CHECK) $(FAULTY)/v7pin.gds,1,"found 1 shapes on V7 \(75/251\)" "FAIL 1 shapes above M7")
	$(PYTHON_EXE) $(CHECKS)/make_bad_inputs.py unknown $(CHECK_GDS) $(FAULTY)/unknown.gds --lyt $(CHECK_LYT) --lyp $(CHECK_LYP)
	$(call expect_fault,upper_gds_unknown,$(UPPER_GDS_CHECK) $(FAULTY)/unknown.gds,1,"FAIL 1 shapes on [0-9]+/7. which no kit map names")

selftest-utilization:
	@mkdir -p $(FAULTY)
	$(BAD_INPUT) core $(CHECK_DEF) $(FAULTY)/core.def
	$(call expect_fault,utilization,$(UTILIZATION_CHECK) $(FAULTY)/core.def,1,"FAIL utilization 7[0-9]\.")
	$(BAD_INPUT) truncate $(CHECK_DEF) $(FAULTY)/truncated.def
	$(call expect_fault,utilization_truncated,$(UTILIZATION_CHECK) $(FAULTY)/truncated.def,2,"FAIL cannot run: .* no END DESIGN")

selftest-clock-tree: $(PARASITICS)
	@mkdir -p $(FAULTY)
	$(BAD_INPUT) spef $(PARASITICS) $(FAULTY)/slow_leaf.spef $(FAULTY)/slow_leaf_pins.txt
	$(call expect_fault,clock_tree,$(call timing_env,$(FAULTY)/slow_leaf.spef) CHECK_CORNER=SS $(CLOCK_TREE_CHECK),1,"FAIL clk_core skew")
	@late=$$(grep -Eo "max [0-9.]+ ps at [^ ,]+" $(FAULTY)/clock_tree.log | head -1 | awk '{print $$5}'); \
	grep -Fxq "$$late" $(FAULTY)/slow_leaf_pins.txt || { echo "selftest: clock_tree: the latest sink $$late is not on the slowed net"; exit 1; }; \
	echo "selftest: clock_tree: the latest sink $$late is on the slowed net"

selftest-clock-slew: $(PARASITICS)
	@mkdir -p $(FAULTY)
	$(BAD_INPUT) sdc constraints/func.sdc $(FAULTY)/func_slew.sdc --value 10
	$(call expect_fault,clock_slew,$(call timing_env,$(PARASITICS)) $(CLOCK_SLEW_CHECK) --out $(FAULTY) --mode func $(FAULTY)/func_slew.sdc --mode shift constraints/shift.sdc,1,"FAIL func SS clk_core" "FAIL func FF clk_core" "slew [0-9.]+ ps over 10\.0 ps")

.DEFAULT_GOAL := $(checks_default_goal)
