# Tool commands of the stages after placement: laypnr for scan stitching, clock trees and global routing

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/6_stitch.stamp
	$(call timed,stitch,taskset -c $(CPUS) $(LAYPNR) -exit flow/scan_stitch.tcl)
	@grep "^stitch:" $(FLOW_DIR)/stitch.log | cut -c1-160

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.stamp
	$(call timed,cts,taskset -c $(CPUS) $(LAYPNR) -exit flow/cts.tcl)
	@grep -E "^(cts:|worst slack|tns)" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/8_groute.stamp
	$(call timed,groute,taskset -c $(CPUS) $(LAYPNR) -exit flow/groute.tcl)
	@grep -E "^(groute:|worst slack|tns)" $(FLOW_DIR)/groute.log
