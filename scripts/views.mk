# Checks of the hand-off views and the pin table

.PHONY: views-check views-check-selftest pin-table pin-table-check pin-table-selftest

# Keep the including Makefile's default goal
views_default_goal := $(.DEFAULT_GOAL)

VIEW_DIR ?= $(FLOW_DIR)/final/views
VIEWS_CHECK_DIR := $(FLOW_DIR)/checks/views
VIEW_CORNERS := SS TT FF
# Output load of the measurement, and the agreement asked of every arc
# The router's timer and OpenSTA were seen to differ by up to 13 ps on one flat port path (ring_in_data[5] hold
# at SS), so each arc of the model must lie within 15 ps of OpenSTA's figure for the block.
VIEWS_LOAD := 4
VIEWS_TOLERANCE := 15

VIEWS_PINS_CHECK = $(PYTHON) scripts/layout_checks/views_pins.py --def $(VIEW_DIR)/iad.def --rtl rtl/iad.sv --top iad \
  --tech-lef $(FLOW_TECH_LEF) --lef
VIEWS_TIMING_CHECK = $(PYTHON) scripts/layout_checks/views_timing.py --load $(VIEWS_LOAD) --tolerance $(VIEWS_TOLERANCE)
views_corners = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(1)/iad_$(call lower,$(corner)).lib \
  $(VIEWS_CHECK_DIR)/port_timing_$(corner).tsv)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Port timing of the routed block at one corner, from the views' DEF, parasitics and model constraints
$(VIEWS_CHECK_DIR)/port_timing_%.tsv: $(VIEW_DIR)/iad.gds scripts/layout_checks/port_timing.tcl scripts/layout_checks/load_layout.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views-check: timing the routed block's ports at $*"
	@CHECK_CORNER=$* CHECK_PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TECH_LEF=$(FLOW_TECH_LEF) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" CHECK_DEF=$(VIEW_DIR)/iad.def CHECK_SPEF=$(VIEW_DIR)/iad_$(call lower,$*).spef \
	  CHECK_SDC=$(VIEW_DIR)/model.sdc CHECK_LOAD=$(VIEWS_LOAD) CHECK_OUT=$@.part \
	  taskset -c $(CPUS) openroad -no_init -exit scripts/layout_checks/port_timing.tcl > $(VIEWS_CHECK_DIR)/port_timing_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_CHECK_DIR)/port_timing_$*.log; exit 1; }
	@grep "^port_timing:" $(VIEWS_CHECK_DIR)/port_timing_$*.log
	@mv $@.part $@

# The abstract against the RTL's ports and the DEF, and the models against the block at each corner
views-check: $(VIEW_DIR)/iad.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/port_timing_$(corner).tsv)
	@failed=""; \
	$(VIEWS_PINS_CHECK) $(VIEW_DIR)/iad.lef | tee $(VIEWS_CHECK_DIR)/views_pins.log || failed="$$failed pins"; \
	$(VIEWS_TIMING_CHECK) $(call views_corners,$(VIEW_DIR)) --out $(VIEWS_CHECK_DIR)/arcs.tsv \
	  | tee $(VIEWS_CHECK_DIR)/views_timing.log || failed="$$failed timing"; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL$$failed"; exit 1; fi; \
	echo "views-check: PASS the abstract and the timing models"

# Run a check on a faulty view and pass only if it fails with each pattern in its log
define expect_view_fault
	@code=0; $(2) > $(VIEWS_CHECK_DIR)/selftest/$(1).log 2>&1 || code=$$?; \
	grep -E "FAIL" $(VIEWS_CHECK_DIR)/selftest/$(1).log | head -5; \
	if [ $$code -ne 1 ]; then echo "views-check-selftest: $(1): the check ended with $$code, not 1"; exit 1; fi; \
	for pattern in $(3); do \
	  grep -Eq "$$pattern" $(VIEWS_CHECK_DIR)/selftest/$(1).log || { echo "views-check-selftest: $(1): no line matches '$$pattern'"; exit 1; }; \
	done; \
	echo "views-check-selftest: $(1): the check failed the faulty view for the planted reason"
endef

# The check must fail on an abstract with a north pin moved south or dropped, on a model with one arc changed,
# and on one whose largest output capacitance is dropped
views-check-selftest: $(VIEW_DIR)/iad.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/port_timing_$(corner).tsv)
	@mkdir -p $(VIEWS_CHECK_DIR)/selftest/views
	$(PYTHON) scripts/layout_checks/make_bad_inputs.py lef-side $(VIEW_DIR)/iad.lef $(VIEWS_CHECK_DIR)/selftest/side.lef
	$(call expect_view_fault,side,$(VIEWS_PINS_CHECK) $(VIEWS_CHECK_DIR)/selftest/side.lef,"FAIL pin .* is on the south side in the LEF and on the north side in the DEF")
	$(PYTHON) scripts/layout_checks/make_bad_inputs.py lef-drop $(VIEW_DIR)/iad.lef $(VIEWS_CHECK_DIR)/selftest/drop.lef
	$(call expect_view_fault,drop,$(VIEWS_PINS_CHECK) $(VIEWS_CHECK_DIR)/selftest/drop.lef,"FAIL port .* of the RTL has no pin in the LEF")
	cp $(VIEW_DIR)/iad_tt.lib $(VIEW_DIR)/iad_ff.lib $(VIEWS_CHECK_DIR)/selftest/views/
	$(PYTHON) scripts/layout_checks/make_bad_inputs.py liberty-arc $(VIEW_DIR)/iad_ss.lib $(VIEWS_CHECK_DIR)/selftest/views/iad_ss.lib \
	  --value 30 | tee $(VIEWS_CHECK_DIR)/selftest/arc_fault.txt
	@pin=$$(sed -n 's/.*the setup arc of //p' $(VIEWS_CHECK_DIR)/selftest/arc_fault.txt); \
	code=0; $(VIEWS_TIMING_CHECK) $(call views_corners,$(VIEWS_CHECK_DIR)/selftest/views) > $(VIEWS_CHECK_DIR)/selftest/arc.log 2>&1 || code=$$?; \
	grep FAIL $(VIEWS_CHECK_DIR)/selftest/arc.log | head -5; \
	if [ $$code -ne 1 ]; then echo "views-check-selftest: arc: the check ended with $$code, not 1"; exit 1; fi; \
	for pattern in "SS: FAIL setup rise of $$pin against" "SS: FAIL setup fall of $$pin against"; do \
	  grep -Fq -- "$$pattern" $(VIEWS_CHECK_DIR)/selftest/arc.log || { echo "views-check-selftest: arc: no line matches '$$pattern'"; exit 1; }; \
	done; \
	if grep -E "(TT|FF): FAIL" $(VIEWS_CHECK_DIR)/selftest/arc.log | grep -Fq -- "of $$pin against"; then \
	  echo "views-check-selftest: arc: $$pin failed at a corner whose model was not changed"; exit 1; fi; \
	echo "views-check-selftest: arc: the check failed the SS model with the setup arc of $$pin changed, and no other corner on it"
	mkdir -p $(VIEWS_CHECK_DIR)/selftest/cap
	cp $(VIEW_DIR)/iad_ss.lib $(VIEW_DIR)/iad_ff.lib $(VIEWS_CHECK_DIR)/selftest/cap/
	$(PYTHON) scripts/layout_checks/make_bad_inputs.py liberty-cap $(VIEW_DIR)/iad_tt.lib $(VIEWS_CHECK_DIR)/selftest/cap/iad_tt.lib \
	  | tee $(VIEWS_CHECK_DIR)/selftest/cap_fault.txt
	@pin=$$(sed -n 's/.*capacitance of output //p' $(VIEWS_CHECK_DIR)/selftest/cap_fault.txt); \
	code=0; $(VIEWS_TIMING_CHECK) $(call views_corners,$(VIEWS_CHECK_DIR)/selftest/cap) > $(VIEWS_CHECK_DIR)/selftest/cap.log 2>&1 || code=$$?; \
	grep FAIL $(VIEWS_CHECK_DIR)/selftest/cap.log | head -5; \
	if [ $$code -ne 1 ]; then echo "views-check-selftest: cap: the check ended with $$code, not 1"; exit 1; fi; \
	grep -Fq -- "TT: FAIL clock_to_output_max rise of $$pin against" $(VIEWS_CHECK_DIR)/selftest/cap.log \
	  || { echo "views-check-selftest: cap: no clock-to-output failure of $$pin at TT"; exit 1; }; \
	echo "views-check-selftest: cap: the check failed the TT model with the own capacitance of $$pin dropped"
	@echo "views-check-selftest: the check failed all four planted faults, as it should"

# Pin table of the integration notes, from the final DEF
pin-table: $(FLOW_DIR)/final/iad.gds
	$(PYTHON) scripts/pin_table.py $(FLOW_DIR)/final/iad.def doc/integration.rst

pin-table-check: $(FLOW_DIR)/final/iad.gds
	$(PYTHON) scripts/pin_table.py --check $(FLOW_DIR)/final/iad.def doc/integration.rst

# The comparison must fail on a DEF with the two westmost north pins swapped
pin-table-selftest: $(FLOW_DIR)/final/iad.gds
	@mkdir -p $(VIEWS_CHECK_DIR)/selftest
	$(PYTHON) scripts/layout_checks/make_bad_inputs.py pins $(FLOW_DIR)/final/iad.def $(VIEWS_CHECK_DIR)/selftest/swapped.def
	@code=0; $(PYTHON) scripts/pin_table.py --check $(VIEWS_CHECK_DIR)/selftest/swapped.def doc/integration.rst \
	  > $(VIEWS_CHECK_DIR)/selftest/pin_table.log 2>&1 || code=$$?; \
	cat $(VIEWS_CHECK_DIR)/selftest/pin_table.log; \
	if [ $$code -ne 1 ]; then echo "pin-table-selftest: the comparison ended with $$code, not 1"; exit 1; fi; \
	grep -q "FAIL .* differs .* on 2 lines" $(VIEWS_CHECK_DIR)/selftest/pin_table.log || { echo "pin-table-selftest: not the two swapped lines"; exit 1; }; \
	echo "pin-table-selftest: the comparison failed the swapped pins, as it should"

.DEFAULT_GOAL := $(views_default_goal)
