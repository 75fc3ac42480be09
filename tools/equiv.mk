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

# The same proof must fail on a copy with one XOR gate before a flip-flop turned into XNOR
equiv-selftest: $(EQUIV_DIR)/reference/ref.v $(FLOW_NETLIST)
	@if $(EQUIV_RUN) $(EQUIV_DIR)/selftest $(EQUIV_NETLIST) --plant | tee $(EQUIV_DIR)/selftest.txt; then \
	  echo "equiv-selftest: FAIL: the proof passed a netlist with a planted fault"; exit 1; fi
	@grep -q "^equiv: planted fault" $(EQUIV_DIR)/selftest.txt || { echo "equiv-selftest: FAIL: no fault was planted"; exit 1; }
	@test "$$(cat $(EQUIV_DIR)/selftest/exit_code)" = 1 || { echo "equiv-selftest: FAIL: the check ended with exit $$(cat $(EQUIV_DIR)/selftest/exit_code), not 1 (not equivalent)"; exit 1; }
	@echo "equiv-selftest: PASS: the proof found the planted fault not equivalent, as it should"
