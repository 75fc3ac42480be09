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

# The chain walk must fail on an open scan input and on a fork, for those reasons
stitch-selftest: $(FLOW_DIR)/6_stitch.odb
	for fault in open fork; do \
	  if SELFTEST_FAULT=$$fault taskset -c $(CPUS) $(LAYPNR) -exit flow/scan_chains_selftest.tcl > $(FLOW_DIR)/stitch_selftest_$$fault.log 2>&1; then \
	    echo "stitch-selftest: the walk passed chains with a planted $$fault"; exit 1; fi; \
	done
	grep "selftest: chain 3 does not reach scan_out\[3\]" $(FLOW_DIR)/stitch_selftest_open.log
	grep "selftest: chain 5 forks" $(FLOW_DIR)/stitch_selftest_fork.log
	@echo "stitch-selftest: the walk failed both planted faults, as it should"
