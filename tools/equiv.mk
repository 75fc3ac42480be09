# Equivalence check of the final netlist with eqcheck

.PHONY: equiv equiv-selftest

EQUIV_NETLIST ?= $(FLOW_DIR)/final/iad.v
EQUIV_THREADS ?= 2
EQUIV_WALL ?= 2400
EQUIV_RSS ?= 16
EQUIV_DIR := $(shell realpath -m $(FLOW_DIR))/equiv
EQUIV_STAGES := $(dir $(FLOW_NETLIST))stages

# Write the reference from the RTL, without the scan outputs that the RTL ties to 0
$(EQUIV_DIR)/reference/ref.v: $(DESIGN_FILES) tools/equiv.mk
	@mkdir -p $(dir $@)
	@echo "equiv: writing the reference from the RTL"
	taskset -c $(CPUS) $(GATESYN) ref --top iad $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(PARAMETERS)) \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/reference/findings.txt --remove-port scan_out -o $@ $(DESIGN_FILES) \
	  > $(EQUIV_DIR)/reference/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference/ref.log; rm -f $@; exit 1; }
	@if grep -q "^stop" $(EQUIV_DIR)/reference/findings.txt; then grep "^stop" $(EQUIV_DIR)/reference/findings.txt; rm -f $@; exit 1; fi
	@echo "equiv: reference findings: $$(cut -d' ' -f1 $(EQUIV_DIR)/reference/findings.txt | sort | uniq -c | xargs)"

# Run the check with the job's settings
EQUIV_RUN = EQUIV_REFERENCE=$(EQUIV_DIR)/reference EQUIV_HINTS=$(EQUIV_STAGES) EQUIV_LIBS="$(SYNTH_LIBS)" \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_RSS=$(EQUIV_RSS) taskset -c $(CPUS) bash tools/equiv.sh

# Show the x and z findings, which the job's golden_x: dont_care lets take any value
define equiv_findings
	@echo "equiv: reference findings under golden_x dont_care:"
	@grep -E "^(x|z|undriven|full_case|parallel_case|latch|async) " $(EQUIV_DIR)/reference/findings.txt | sed 's/^/equiv:   /' || echo "equiv:   none"
endef

equiv: $(EQUIV_DIR)/reference/ref.v $(FLOW_NETLIST)
	$(equiv_findings)
	$(EQUIV_RUN) $(EQUIV_DIR)/final $(EQUIV_NETLIST)

# The same proof must fail on a copy whose gate before one bit of llr_data has the opposite function
# On the routed netlist of 213,000 cells such a fault ended as exit 2 with a difference found, not as exit 1, so
# exit 2 counts here only beside eqcheck's "Found difference" line; a refusal, a crash or a spent budget fails.
equiv-selftest: $(EQUIV_DIR)/reference/ref.v $(FLOW_NETLIST)
	@if $(EQUIV_RUN) $(EQUIV_DIR)/selftest $(EQUIV_NETLIST) --plant llr_data | tee $(EQUIV_DIR)/selftest.txt; then \
	  echo "equiv-selftest: FAIL: the proof passed a netlist with a planted fault"; exit 1; fi
	@grep -q "^equiv: planted fault" $(EQUIV_DIR)/selftest.txt || { echo "equiv-selftest: FAIL: no fault was planted"; exit 1; }
	@status=$$(cat $(EQUIV_DIR)/selftest/exit_code); \
	if [ "$$status" = 1 ]; then echo "equiv-selftest: PASS: the proof found the planted fault not equivalent (exit 1)"; \
	elif [ "$$status" = 2 ] && grep -q "Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)" $(EQUIV_DIR)/selftest/eqcheck.out; then \
	  echo "equiv-selftest: PASS: the proof failed on the planted fault with a difference found but no answer (exit 2), without naming the planted gate"; \
	else echo "equiv-selftest: FAIL: the check ended with exit $$status, not through a difference found"; exit 1; fi
