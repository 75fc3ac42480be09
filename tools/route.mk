# Tool commands of the stages after placement: laypnr for scan stitching, clock trees, routing and the final views

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/6_stitch.stamp
	$(call timed,stitch,taskset -c $(CPUS) $(LAYPNR) -exit flow/scan_stitch.tcl)
	@grep "^stitch:" $(FLOW_DIR)/stitch.log | cut -c1-160

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.stamp
	$(call timed,cts,taskset -c $(CPUS) $(LAYPNR) -exit flow/cts.tcl)
	@grep -E "^(cts:|worst slack|tns)" $(FLOW_DIR)/cts.log
	$(call timed,shift_hold,taskset -c $(CPUS) $(LAYPNR) -exit flow/shift_hold.tcl)
	@grep -E "^(shift_hold:|worst slack|tns)" $(FLOW_DIR)/shift_hold.log

$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/8_groute.stamp
	$(call timed,groute,taskset -c $(CPUS) $(LAYPNR) -exit flow/groute.tcl)
	@grep -E "^(groute:|worst slack|tns)" $(FLOW_DIR)/groute.log

# The chain walk must fail on an open scan input and on a fork, for those reasons
stitch-selftest: $(FLOW_DIR)/6_stitch.odb
	for fault in open fork; do \
	  if SELFTEST_FAULT=$$fault taskset -c $(CPUS) $(LAYPNR) -exit flow/scan_chains_selftest.tcl > $(FLOW_DIR)/stitch_selftest_$$fault.log 2>&1; then \
	    echo "stitch-selftest: the walk passed chains with a planted $$fault"; exit 1; fi; \
	done
	grep "selftest: chain 3 does not reach scan_out\[3\]" $(FLOW_DIR)/stitch_selftest_open.log
	grep "selftest: chain 5 forks" $(FLOW_DIR)/stitch_selftest_fork.log
	@echo "stitch-selftest: the walk failed both planted faults, as it should"

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.stamp
	$(call timed,route,taskset -c $(CPUS) $(LAYPNR) -exit flow/route.tcl)
	@grep -E "^route:" $(FLOW_DIR)/route.log

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.stamp
	$(call timed,eco_shift,ECO_MODE=shift ECO_IN=$(FLOW_DIR)/9_route.odb ECO_OUT=$(FLOW_DIR)/10_eco_shift taskset -c $(CPUS) $(LAYPNR) -exit tools/eco.tcl)
	@grep -E "^(eco:|worst slack|tns)|RCX-09(11|12|70)" $(FLOW_DIR)/eco_shift.log
	$(call timed,eco_func,ECO_MODE=func ECO_IN=$(FLOW_DIR)/10_eco_shift.odb ECO_OUT=$(FLOW_DIR)/10_eco taskset -c $(CPUS) $(LAYPNR) -exit tools/eco.tcl)
	@grep -E "^(eco:|worst slack|tns)|RCX-09(11|12|70)" $(FLOW_DIR)/eco_func.log

# The stream must not lose a via: KLayout only warns where a LEF is missing
$(FLOW_DIR)/final/iad.gds: $(FLOW_DIR)/final.stamp
	@mkdir -p $(FLOW_DIR)/final
	$(call timed,final,taskset -c $(CPUS) $(LAYPNR) -exit flow/final.tcl)
	$(call timed,stream,$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_DIR)/final/iad.def --top iad --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --layer-map $(KIT_LAYER_MAP) \
	  $(foreach lef,$(FLOW_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty 'fakeram.*' --out $@)
	@if grep -E "Invalid via|Cannot determine|not found" $(FLOW_DIR)/stream.log; then echo "flow: the stream lost shapes"; rm -f $@; exit 1; fi

# Routed timing of each mode, one session a mode
$(FLOW_DIR)/final/timing_%.spef: $(FLOW_DIR)/final/iad.gds flow/timing_report.tcl
	$(call timed,timing_$*,REPORT_MODE=$* taskset -c $(CPUS) $(LAYPNR) -exit flow/timing_report.tcl)
	@grep -E "^timing:|^(worst slack|tns)" $(FLOW_DIR)/timing_$*.log | grep -v "end of"

# Hand-off views: a session for each corner's parasitics and timing model, then one for each mode
# The GDS is copied last, so that it stands for a complete set.
$(VIEW_DIR)/iad.gds: $(FLOW_DIR)/final/iad.gds flow/views.tcl flow/kit.tcl $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(call timed,views_SS,VIEW_SESSION=SS taskset -c $(CPUS) $(LAYPNR) -exit flow/views.tcl)
	$(call timed,views_TT,VIEW_SESSION=TT taskset -c $(CPUS) $(LAYPNR) -exit flow/views.tcl)
	$(call timed,views_FF,VIEW_SESSION=FF taskset -c $(CPUS) $(LAYPNR) -exit flow/views.tcl)
	$(call timed,views_func,VIEW_SESSION=func taskset -c $(CPUS) $(LAYPNR) -exit flow/views.tcl)
	$(call timed,views_shift,VIEW_SESSION=shift taskset -c $(CPUS) $(LAYPNR) -exit flow/views.tcl)
	cp $(FLOW_DIR)/final/iad.odb $(FLOW_DIR)/final/iad.def $(VIEW_DIR)/
	cp $(FLOW_DIR)/final/iad.gds $@
