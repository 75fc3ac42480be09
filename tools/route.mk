# Tool commands of the stages after placement: laypnr for scan stitching

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/6_stitch.stamp
	$(call timed,stitch,taskset -c $(CPUS) $(LAYPNR) -exit flow/scan_stitch.tcl)
	@grep "^stitch:" $(FLOW_DIR)/stitch.log | cut -c1-200
