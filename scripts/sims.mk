# Simulation checks

.PHONY: scan-sim scan-sim-selftest reset-x reset-x-selftest reset-x-netlist reset-x-netlist-selftest sims-force

PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CPUS ?= 4-7
SIMS_DIR := build/sims
include tools/sims.mk

# Scan shift on the final netlist
SCAN_NETLIST ?= build/flow/final/iad.v
SCAN_DIR ?= $(SIMS_DIR)/scan
SCAN_MACROS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SCAN_FAULTS := cut swap scan-enable

# Name the kit's cell models for each threshold voltage
# The platform's models carry the RVT names only, and the LVT and SLVT cells have the same functions.
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
$(SIMS_DIR)/cells/stamp: $(KIT_MODELS) scripts/sims.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(KIT_MODELS); do \
	  for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; done; \
	done
	@touch $@
	@echo "sims: kit cell models named for R, L and SL in $(@D)"

# Walk the chains, then shift a pattern through all of them
scan-sim: $(SIMS_DIR)/cells/stamp
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: FAIL no netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@set -o pipefail; start=$$(date +%s); \
	echo "scan-sim: walking the chains of $(SCAN_NETLIST)"; \
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --models $(SIMS_DIR)/cells/*.v $(SCAN_MACROS) \
	  --table $(SCAN_DIR)/chains.txt --include $(SCAN_DIR)/chains.svh | tee $(SCAN_DIR)/walk.log || exit 1; \
	printf '%s\n' $(SCAN_NETLIST) $(SIMS_DIR)/cells/*.v $(SCAN_MACROS) tests/scan/scan_tb.sv > $(SCAN_DIR)/files.f; \
	echo "scan-sim: shifting through every chain, log in $(SCAN_DIR)/shift.log"; \
	$(call simulate,$(SCAN_DIR)/files.f,scan_tb,1,$(SCAN_DIR)/shift.log,+incdir+$(SCAN_DIR) +sram_clock_free); status=$$?; \
	grep "^scan-sim:" $(SCAN_DIR)/shift.log | grep -v "^scan-sim: cycle "; \
	echo "scan-sim: walk and shift took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "^scan-sim: 16 passed, 0 failed" $(SCAN_DIR)/shift.log; then \
	  tail -5 $(SCAN_DIR)/shift.log; echo "scan-sim: FAIL, see $(SCAN_DIR)/shift.log"; exit 1; fi

# The check must fail a cut chain, two flops swapped between chains and a flop held out of shift, each for its reason
scan-sim-selftest: $(foreach fault,$(SCAN_FAULTS),$(SIMS_DIR)/scan_selftest/$(fault)/verdict)
	grep -H "FAIL chain 3 is broken" $(SIMS_DIR)/scan_selftest/cut/run.log
	grep -H "FAIL chain 4 reaches scan_out\[9\]" $(SIMS_DIR)/scan_selftest/swap/run.log
	grep -H "FAIL chain 9 reaches scan_out\[4\]" $(SIMS_DIR)/scan_selftest/swap/run.log
	grep -H -E "FAIL chain 4 has [0-9]+ flops" $(SIMS_DIR)/scan_selftest/swap/run.log
	grep -H "^scan-sim: chain  6 .*FAIL" $(SIMS_DIR)/scan_selftest/scan-enable/run.log
	grep -H "^scan-sim: 15 passed, 1 failed" $(SIMS_DIR)/scan_selftest/scan-enable/run.log
	@echo "scan-sim-selftest: the check failed all three spoiled netlists for their planted faults, as it should"

$(SIMS_DIR)/scan_selftest/chains.txt: $(SIMS_DIR)/cells/stamp sims-force
	@test -f $(SCAN_NETLIST) || { echo "scan-sim-selftest: FAIL no netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --models $(SIMS_DIR)/cells/*.v $(SCAN_MACROS) \
	  --table $@ --include $(@D)/chains.svh > $(@D)/walk.log

$(SIMS_DIR)/scan_selftest/%/verdict: $(SIMS_DIR)/scan_selftest/chains.txt sims-force
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) tests/scan/spoil_netlist.py $(SCAN_NETLIST) $< $* $(@D)/iad.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_NETLIST=$(@D)/iad.v SCAN_DIR=$(@D) > $(@D)/run.log 2>&1; then \
	  echo "scan-sim-selftest: the check passed the netlist spoiled by $*"; exit 1; fi
	@echo "scan-sim-selftest: $* failed the check, as it should" | tee $@

# Reset from an unknown state, one run for each seed
RESET_X_RTL := rtl/iad_pkg.sv rtl/iad_dmrs_jump_pkg.sv $(filter-out rtl/iad_pkg.sv rtl/iad_dmrs_jump_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_X_MODELS := $(sort $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v))
RESET_X_RUNS ?= 1:low 2:random 3:low 4:random 5:low 6:random
RESET_X_DIR ?= $(SIMS_DIR)/reset_x
RESET_X_SOURCES ?= $(RESET_X_RTL) $(RESET_X_MODELS)

# Each run takes a seed and the llr_ready pattern
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RESET_X_SOURCES) tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@failed=0; \
	for run in $(RESET_X_RUNS); do \
	  seed=$${run%%:*}; ready=$${run##*:}; log=$(RESET_X_DIR)/seed$$seed.log; \
	  echo "reset-x: seed $$seed, llr_ready $$ready"; \
	  $(call simulate,$(RESET_X_DIR)/files.f,reset_x_tb,$$seed,$$log,+llr_ready=$$ready); status=$$?; \
	  grep "^reset-x:" $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset-x: 1 passed, 0 failed" $$log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "reset-x: $$(( $(words $(RESET_X_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# The check must fail on RTL whose packer leaves llr_valid out of its reset
reset-x-selftest:
	@mkdir -p $(SIMS_DIR)/reset_x_selftest/rtl
	$(PYTHON) tests/reset_x/spoil_rtl.py rtl/iad_llr_packer.sv $(SIMS_DIR)/reset_x_selftest/rtl/iad_llr_packer.sv
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x RESET_X_DIR=$(SIMS_DIR)/reset_x_selftest \
	  RESET_X_SOURCES="$(patsubst rtl/iad_llr_packer.sv,$(SIMS_DIR)/reset_x_selftest/rtl/iad_llr_packer.sv,$(RESET_X_SOURCES))" \
	  > $(SIMS_DIR)/reset_x_selftest/run.log 2>&1; then \
	  echo "reset-x-selftest: the check passed RTL without the reset of llr_valid"; exit 1; fi
	grep -c "FAIL .*llr_valid x" $(SIMS_DIR)/reset_x_selftest/seed*.log
	@for log in $(SIMS_DIR)/reset_x_selftest/seed*.log; do grep -q "FAIL .*llr_valid x" $$log || { echo "reset-x-selftest: $$log missed it"; exit 1; }; done
	@echo "reset-x-selftest: every run failed on the unknown llr_valid, as it should"



# The same runs on the final netlist with the kit's cell models
reset-x-netlist: $(SIMS_DIR)/cells/stamp
	@test -f $(SCAN_NETLIST) || { echo "reset-x-netlist: FAIL no netlist at $(SCAN_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x RESET_X_DIR=$(SIMS_DIR)/reset_x_netlist \
	  RESET_X_SOURCES="$(SCAN_NETLIST) $(SIMS_DIR)/cells/*.v $(SCAN_MACROS)"

# The netlist check must fail when the packer's valid flop is cut off from its reset
reset-x-netlist-selftest: $(SIMS_DIR)/cells/stamp
	@test -f $(SCAN_NETLIST) || { echo "reset-x-netlist-selftest: FAIL no netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SIMS_DIR)/reset_x_netlist_selftest
	$(PYTHON) tests/reset_x/spoil_netlist.py $(SCAN_NETLIST) $(SIMS_DIR)/reset_x_netlist_selftest/iad.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x RESET_X_DIR=$(SIMS_DIR)/reset_x_netlist_selftest \
	  RESET_X_SOURCES="$(SIMS_DIR)/reset_x_netlist_selftest/iad.v $(SIMS_DIR)/cells/*.v $(SCAN_MACROS)" \
	  > $(SIMS_DIR)/reset_x_netlist_selftest/run.log 2>&1; then \
	  echo "reset-x-netlist-selftest: the check passed a netlist whose llr_valid flop has no reset"; exit 1; fi
	@for log in $(SIMS_DIR)/reset_x_netlist_selftest/seed*.log; do grep -q "FAIL .*llr_valid x" $$log || { echo "reset-x-netlist-selftest: $$log missed it"; exit 1; }; done
	@echo "reset-x-netlist-selftest: every run failed on the unknown llr_valid, as it should"

# Netlist of the clock-tree stage, for the scan check until the final netlist exists
CTS_DEF ?= $(FLOW_DIR)/7_cts.def
$(SIMS_DIR)/cts/iad.v: $(CTS_DEF) tests/scan/cts_netlist.tcl
	@mkdir -p $(@D)
	FLOW_TECH_LEF=$(FLOW_TECH_LEF) PLATFORM_DIR=$(PLATFORM_DIR) CTS_DEF=$(CTS_DEF) CTS_NETLIST=$@ \
	  taskset -c $(CPUS) openroad -no_init -exit tests/scan/cts_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail $(@D)/netlist.log; exit 1; }
	@grep "^netlist:" $(@D)/netlist.log

sims-force:
