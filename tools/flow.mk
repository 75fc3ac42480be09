# Tool commands of the flow: gatesyn for synthesis, laypnr for the layout stages

GATESYN ?= gatesyn
LAYPNR ?= laypnr
SYNTH_MARGIN ?= 80

$(FLOW_NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(dir $@)
	$(call timed,synth,SYNTH_TOP=iad SYNTH_FILES="$(DESIGN_FILES)" SYNTH_SDC=constraints/func.sdc SYNTH_NETLIST=$@ SYNTH_PARAMETERS="$(PARAMETERS)" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_MARGIN=$(SYNTH_MARGIN) taskset -c $(CPUS) $(GATESYN) tools/synth.tcl)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(FLOW_DIR)/synth.log

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call timed,floorplan,taskset -c $(CPUS) $(LAYPNR) -exit flow/floorplan.tcl)
	@grep "^floorplan:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/2_pins.stamp
	$(call timed,pins,taskset -c $(CPUS) $(LAYPNR) -exit flow/pins.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(call timed,pdn,taskset -c $(CPUS) $(LAYPNR) -exit flow/pdn.tcl)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.stamp
	$(call timed,scan_swap,taskset -c $(CPUS) $(LAYPNR) -exit flow/scan_swap.tcl)
	@grep "^scan_swap:" $(FLOW_DIR)/scan_swap.log | cut -c1-160

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.stamp
	$(PYTHON) flow/unit_cells.py $(FLOW_DIR)/4_scan.def --table $(FLOW_DIR)/4_units.tsv | tail -1
	$(call timed,place,taskset -c $(CPUS) $(LAYPNR) -exit flow/place.tcl)
	@grep -E "^(worst slack|tns)" $(FLOW_DIR)/place.log
